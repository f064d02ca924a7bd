import re
import sys

names = sys.argv[1:]
text = sys.stdin.read()

for name in names:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"wire\1{name};", text, count=1)
    if count != 1:
        sys.exit(f"no output {name} in the first module")

sys.stdout.write(text)
