import json
import sys
from pathlib import Path

ECO_RUNS = ["eco_threshold"]

source = Path(sys.argv[1])
root = Path(sys.argv[2]).resolve()
design = json.loads(source.read_text())

design["files"] = [str(root / name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [str(root / name) for name in bench["files"]]
bench["inc"] = [str(root)]
bench["data"] = [str(root / "tests" / "cases")]
bench["plusargs"] += [f"+test={name}" for name in ECO_RUNS]

(root / "design.json").write_text(json.dumps(design, indent=1) + "\n")
