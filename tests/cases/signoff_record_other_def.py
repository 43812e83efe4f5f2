#!/usr/bin/env python3
"""Copy a sign-off record as a run on another layout would have written it, for the
parasitics check's failing runs: with 'def', every DEF input's digest becomes that
of an empty file; with 'nets', the DEF stays listed (as the release that another
layout is held to) and the parasitics check's count of loaded nets grows by 649,
the difference between releases 2.0.1 and 3.0."""

import hashlib
import json
import re
import sys

mode, source, target = sys.argv[1:4]
record = json.load(open(source))
changed = 0
if mode == "def":
    other = hashlib.sha256(b"").hexdigest()
    for name in record["inputs"]:
        if name.endswith(".def"):
            record["inputs"][name] = other
            changed += 1
elif mode == "nets":
    for item in record["checks"]["parasitics"]["items"]:
        text, count = re.subn(r"of (\d+) loaded nets", lambda m: f"of {int(m.group(1)) + 649} loaded nets", item["text"])
        item["text"] = text
        changed += count
else:
    sys.exit(f"signoff_record_other_def: mode {mode} is neither def nor nets")
if not changed:
    sys.exit(f"signoff_record_other_def: {source} has nothing to change for {mode}")
json.dump(record, open(target, "w"), indent=1)
print(f"signoff_record_other_def: {changed} entries changed ({mode}) in {target}")
