import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
design = root / "design.json"

# The integrator's list wins; without it the package goes first
if design.exists():
    files = [root / name for name in json.loads(design.read_text())["files"]]
else:
    files = sorted((root / "rtl").glob("*.sv"), key=lambda path: (not path.name.endswith("_pkg.sv"), path.name))

print(" ".join(str(path) for path in files))
