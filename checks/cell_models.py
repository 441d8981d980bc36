#!/usr/bin/env python3
"""Write a file list of simulation models for the kit's standard cells.

The kit ships Verilog models under the RVT names only. The LVT and SLVT cells
have the same functions, so their models are renamed copies, written at run
time into the build folder and never into the repository.
"""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--out", required=True, help="folder for the renamed models and cells.f")
    args = parser.parse_args()

    sources = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(args.kit, "empty.v"))
    missing = [path for path in sources if not os.path.isfile(path)]
    if len(sources) < 6 or missing:
        sys.exit(f"cell_models: kit models not found in {args.kit}")

    os.makedirs(args.out, exist_ok=True)
    listed = list(sources)
    for threshold in ("L", "SL"):
        target = os.path.join(args.out, f"cells_{threshold}.v")
        with open(target, "w") as out:
            for path in sources:
                text = open(path).read()
                # primitives are shared by every threshold and stay in the kit's own files
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"\b(\w+_ASAP7_75t)_R\b", rf"\1_{threshold}", text)
                out.write(text)
                out.write("\n")
        listed.append(target)

    with open(os.path.join(args.out, "cells.f"), "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in listed) + "\n")
    print(os.path.join(args.out, "cells.f"))


if __name__ == "__main__":
    main()
