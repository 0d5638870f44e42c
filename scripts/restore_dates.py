import hashlib
import json
import os
import subprocess
import sys

record_path = sys.argv[1] if len(sys.argv) > 1 else "build/input_dates.json"
record = {}
if os.path.exists(record_path):
    with open(record_path) as handle:
        record = json.load(handle)

# Files whose content is unchanged since the last build get back the date they
# had then, because a fresh checkout dates every file now and make would redo
# every stage of the flow.
tracked = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True, text=True).stdout.split("\0")
restored = 0
for path in filter(os.path.isfile, filter(None, tracked)):
    with open(path, "rb") as handle:
        digest = hashlib.md5(handle.read()).hexdigest()
    known = record.get(path)
    if known and known[0] == digest:
        if os.stat(path).st_mtime != known[1]:
            os.utime(path, (known[1], known[1]))
            restored += 1
    else:
        record[path] = [digest, os.stat(path).st_mtime]

os.makedirs(os.path.dirname(record_path) or ".", exist_ok=True)
with open(record_path + ".new", "w") as handle:
    json.dump(record, handle, indent=0, sort_keys=True)
os.replace(record_path + ".new", record_path)
print(f"restore_dates: {restored} unchanged files given their earlier dates")
