# Writes the design.json of the metal-only change's patched source copy
import json
import os
import sys


def moved(paths, copy):
    result = []
    for path in paths:
        target = f"{copy}/{path}"
        if not os.path.exists(target):
            sys.exit(f"metal_design: {target} is missing from the copy")
        result.append(target)
    return result


def main():
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    design["files"] = moved(design["files"], copy)
    design["inc"] = moved(design["inc"], copy)
    bench = design["bench"]
    bench["files"] = moved(bench["files"], copy)
    bench["inc"] = moved(bench["inc"], copy)
    bench["data"] = moved(bench["data"], copy)
    design["model"] = moved([design["model"]], copy)[0]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
