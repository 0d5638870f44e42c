import json
import sys
from pathlib import Path

passed = True
for folder in map(Path, sys.argv[1:]):
    report = folder / "report.json"
    if not report.is_file():
        print(f"{folder.name}: no report.json, so no sign-off")
        passed = False
        continue
    data = json.loads(report.read_text())
    verdict = "NO SIGN-OFF (--only or --early)" if data.get("not_run") or data.get("early") else data["verdict"]
    print(f"{data['name']}: SIGNOFF {verdict}")
    passed &= verdict == "PASS"
sys.exit(0 if passed else 1)
