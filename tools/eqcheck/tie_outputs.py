import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

# every pad on a bit of the port takes 0 at its core side, as in the RTL
pad = re.compile(r"(\w+\s+\\?\S+\s*\((?:(?!;).)*?\.pad\(\s*" + re.escape(port) + r"\s*[\[)](?:(?!;).)*?;)", re.S)
tied = 0


def tie(match):
    global tied
    statement, count = re.subn(r"\.c2p\(\s*[^)]*\)", ".c2p(1'b0)", match.group(1))
    if count != 1:
        sys.exit(f"{source}: a pad on {port} has no single c2p pin")
    tied += 1
    return statement


text = pad.sub(tie, text)
if not tied:
    sys.exit(f"{source}: no pad on {port}")
open(target, "w").write(text)
print(f"{target}: {tied} pads on {port} tied low")
