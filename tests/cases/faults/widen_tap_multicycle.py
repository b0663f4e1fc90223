# deliberate test bug: the tap broadcast multicycle widened to 3 clk_lane
# cycles, with its hold multiplier moved to 2 as the pair demands; with
# --setup-only the hold line is left at 1
#
# Edits constraints/func.sdc in place from the project's root. The lines are
# matched with or without -end, and the script fails unless it changes each
# line that it means to.
import re
import sys

setup_only = sys.argv[1:] == ["--setup-only"]
if sys.argv[1:] and not setup_only:
    sys.exit("usage: widen_tap_multicycle.py [--setup-only]")

path = "constraints/func.sdc"
ends = r"( -end)? -from \[get_clocks clk_half\] -to \$tap_copies)[ \t]*$"
with open(path) as stream:
    text = stream.read()

text, setups = re.subn(r"^(set_multicycle_path )2( -setup" + ends, r"\g<1>3\2", text, flags=re.M)
holds = 1
if not setup_only:
    text, holds = re.subn(r"^(set_multicycle_path )1( -hold" + ends, r"\g<1>2\2", text, flags=re.M)
if setups != 1 or holds != 1:
    sys.exit(f"{path}: changed {setups} tap broadcast setup and {holds} hold multicycle lines, expected one each")

with open(path, "w") as stream:
    stream.write(text)
