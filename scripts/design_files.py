import json
import sys

design = json.load(open("design.json"))
what = sys.argv[1]

if what == "rtl":
    print(" ".join(design["files"]))
elif what == "bench":
    print(" ".join(design["bench"]["files"]))
elif what == "bench-top":
    print(design["bench"]["top"])
elif what == "runs":
    print(" ".join(run.replace(" ", ",") for run in design["bench"]["plusargs"]))
else:
    sys.exit(f"unknown list {what}")
