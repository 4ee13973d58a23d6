# Top-level RTL files without the partition's own
import json
import re
import sys

top_json, partition_json, root = sys.argv[1:4]
top_files = json.load(open(top_json))["files"]
partition = json.load(open(partition_json))
partition_files = set(partition["files"])

# Keep a shared file only if the top's own RTL instantiates its module
own_files = [name for name in top_files if name not in partition_files]
own_text = "\n".join(open(f"{root}/{name}").read() for name in own_files)
kept = []
for name in top_files:
    module = name.rsplit("/", 1)[-1].rsplit(".", 1)[0]
    shared = name in partition_files and module != partition["top"]
    if name in own_files or (shared and re.search(rf"^\s*{re.escape(module)}\s*(#|[A-Za-z_])", own_text, re.M)):
        kept.append(name)
if not kept:
    sys.exit(f"top_files: no RTL files left from {top_json}")
print(" ".join(kept))
