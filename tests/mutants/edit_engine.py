import re, sys

source, mutant, output = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()

# Each edit must match exactly once in the RTL.
edits = {
    "23": (r"    if \(bottom_due\) begin\n      partial_held <= partial_next;\n    end\n",
           "    partial_held <= (bottom_due ? partial_next : partial_held) ^ 30'h20;\n"),
    "103": (r"    b2_valid <= b1_valid & ~pass_start;\n",
            "    b2_valid <= b1_valid;\n"),
    # Changes that the banks see: slot 0 of partial_held inverted at every
    # load, and a backward step taken in the cycle after every pass start.
    "bad23": (r"    if \(bottom_due\) begin\n      partial_held <= partial_next;\n    end\n",
              "    if (bottom_due) begin\n      partial_held <= partial_next ^ 30'h1;\n    end\n"),
    "bad103": (r"    b2_valid <= b1_valid & ~pass_start;\n",
               "    b2_valid <= b1_valid | pass_start;\n"),
}
pattern, replacement = edits[mutant]
text, count = re.subn(pattern, replacement, text)
if count != 1:
    sys.exit(f"mutant {mutant}: {count} matches in {source}")
text, count = re.subn(r"^module fec_outer_engine$", "module fec_outer_engine_mutant", text, flags=re.M)
if count != 1:
    sys.exit(f"mutant {mutant}: no module header in {source}")
open(output, "w").write(text)
