# -----------------------------------------------------------------------------
# design_json.py : design description of the patched release 1.2 sources
# -----------------------------------------------------------------------------

import json
import sys

source, prefix, target = sys.argv[1:4]

with open(source) as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["spec"] = f"{prefix}/{design['spec']}"
design["model"] = f"{prefix}/{design['model']}"
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
