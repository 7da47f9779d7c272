yosys -import

# The cells' functions come from the Liberty, so that the copied gates flatten to logic.
read_liberty -ignore_miss_func $::env(SLOW_LIB)
read_verilog $::env(ECO_CONES_IN)
hierarchy -top eco_cones
flatten
opt_clean -purge
techmap
opt

set dont_use {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $cell
}
set constraints [file rootname $::env(ECO_CONES_OUT)].constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel
# Mapped for area: the route repair sizes what timing needs.
abc -liberty $::env(SLOW_LIB) {*}$dont_use -D $::env(SYNTH_CLOCK_PS) \
  -script $::env(FLOW_SCRIPTS)/eco_abc.script -constr $constraints
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
write_verilog -noattr -noexpr -nohex -nodec $::env(ECO_CONES_OUT)
