"""Rewrites the file lists of a copied design.json to name the copy's files by their path from the project's root.

Usage: design_paths.py DESIGN.json FOLDER
"""

import json
import os
import sys

path, folder = sys.argv[1:3]
design = json.load(open(path))


def moved(name):
    copied = os.path.join(folder, name)
    return copied if os.path.exists(copied) else name


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
