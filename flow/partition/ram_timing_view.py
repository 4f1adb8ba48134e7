import re
import sys

# Copies a RAM's Liberty view without its power. Sign-off takes the RAMs' power from the
# specification's figures for each instance instead, and would otherwise count both.
source, target = sys.argv[1:3]
text = open(source).read()

# POWER GROUPS
kept = []
position = 0
for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
    if match.start() < position:
        continue
    depth = 0
    end = match.end() - 1
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
        if depth == 0:
            break
    kept.append(text[position:match.start()])
    position = end
kept.append(text[position:])
text = "".join(kept)

# LEAKAGE
text, count = re.subn(r"(?<!\w)cell_leakage_power\s*:\s*[-\d.eE+]+\s*;", "cell_leakage_power : 0;", text)
if "internal_power" in text or count != 1:
    sys.exit("%s: power groups left in the copy" % source)

open(target, "w").write(text)
