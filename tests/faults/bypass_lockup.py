"""Move what the lockup latch drives (the next scan input, or a buffer before it) onto the latch's input
net, so that chain 0 crosses from lite_clk to clk without the latch."""
import re
import sys

path = sys.argv[1]
text = open(path).read()
start = text.index("\nNETS ")
end = text.index("\nEND NETS", start)
nets = text[start:end]


def statement(name):
    match = re.search(r"\n\s*- " + re.escape(name) + r" (.*?;)", nets, re.S)
    if not match:
        sys.exit(f"bypass_lockup: no net {name}")
    return match


latch_output = statement("scan_lockup_q")
scan_input = re.search(r"\( (?!scan_lockup )(\S+) (\S+) \)", latch_output.group(1))
if not scan_input:
    sys.exit("bypass_lockup: the lockup latch drives nothing")
moved = scan_input.group(0)
nets = nets.replace(latch_output.group(0), latch_output.group(0).replace(" " + moved, "", 1), 1)
latch_input = re.search(r"\n\s*- (\S+) [^;]*?\( scan_lockup D \)", nets, re.S)
if not latch_input:
    sys.exit("bypass_lockup: no net drives the lockup latch")
head = latch_input.group(0)
nets = nets.replace(head, head + " " + moved, 1)
open(path, "w").write(text[:start] + nets + text[end:])
print(f"bypass_lockup: {moved} moved to {latch_input.group(1)}")
