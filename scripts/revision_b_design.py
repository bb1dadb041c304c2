#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_b_design.py : revision-B design file from the base one
# ----------------------------------------------------------------------------

import json
import sys


def patched(path, rtl_copy):
    if path.startswith("rtl/"):
        return f"{rtl_copy}/{path}"
    return path


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: revision_b_design.py BASE_JSON PATCHED_ROOT OUT_JSON")
    base, rtl_copy, out = sys.argv[1:]
    design = json.load(open(base))

    # RTL from the patched copy, and the bench's model in revision B
    design["files"] = [patched(path, rtl_copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path, rtl_copy) for path in bench["files"]]
    defines = bench.get("defines") or []
    if "DM_REVISION_B" in defines:
        sys.exit(f"{base}: the bench already names revision B")
    bench["defines"] = defines + ["DM_REVISION_B"]

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
