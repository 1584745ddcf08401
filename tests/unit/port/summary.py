"""Add up the testbench result lines; a log without one counts as a failure."""
import re
import sys

passed = failed = 0
for name in sys.argv[1:]:
    try:
        text = open(name).read()
    except OSError:
        print(f"{name}: missing log")
        failed += 1
        continue
    found = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.M)
    if not found:
        print(f"{name}: no result line")
        failed += 1
        continue
    passed += int(found[-1][0])
    failed += int(found[-1][1])

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
