import sys

# run as: klayout -zz -r stream.py -rd released=flow/lpbk_top/stream.py -rd copies=2 and the released
#   script's own -rd values

# The x16 top's stream script holds every step of the merge, and only its count of partition copies is
# the x16's. It runs here unchanged but for that count, and stops if the count's line is not found once.
with open(released) as handle:
    text = handle.read()
expected = "if len(placed) != 4:"
if text.count(expected) != 1 or text.count("expected 4") != 1:
    print(f"error: {released} does not check the count of {block} copies in one place")
    sys.exit(1)
text = text.replace(expected, f"if len(placed) != {int(copies)}:").replace("expected 4", f"expected {int(copies)}")
exec(compile(text, released, "exec"))
