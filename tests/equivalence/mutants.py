import argparse
import os
import sys

# Each mutant is one text change of one RTL file. The survivors are those
# that the mutant check could not catch. quotient_bit changes the quotient
# and must be found unequal.
MUTANTS = {
    "normalize_dividend": (
        "rtl/skd_normalize.sv",
        "assign dividend[i] = QUOTIENT_BITS'(dividend_held);",
        "assign dividend[i] = QUOTIENT_BITS'(dividend_held ^ REST_BITS'(i == DIGITS - 1));",
    ),
    "steer_product": (
        "rtl/skd_steer.sv",
        "assign cos_product = (33'(cos_high_20) <<< 7) + 33'(cos_low_20);",
        "assign cos_product = (33'(cos_high_20) <<< 7) + 33'(cos_low_20 & ~27'sd16);",
    ),
    "input_reset_bypass": (
        "rtl/skd_reset_sync.sv",
        "assign scan_mode_n = !scan_mode;",
        "assign scan_mode_n = 1'b0;",
    ),
    "step_pack": (
        "rtl/skd_axis_in.sv",
        "      step_pack <= at_real && (position[WORD_PIXELS-1] || at_last_column);\n",
        "",
    ),
    "quotient_bit": (
        "rtl/skd_normalize.sv",
        "assign dividend[i] = QUOTIENT_BITS'(dividend_held);",
        "assign dividend[i] = QUOTIENT_BITS'(dividend_held ^ REST_BITS'(2 * (i == DIGITS - 1)));",
    ),
}

# the step register loaded in every cycle, not only on a step
LOADED_ALWAYS = {
    "step_pack": "  always_ff @(posedge clk)\n"
                 "    step_pack <= at_real && (position[WORD_PIXELS-1] || at_last_column);\n\n",
}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("folder", help="where the mutated copy is written, under the original's name")
arguments = parser.parse_args()

source, original, mutated = MUTANTS[arguments.mutant]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"{source} holds {text.count(original)} copies of the text to mutate, expected 1")
text = text.replace(original, mutated)

if arguments.mutant in LOADED_ALWAYS:
    end = text.rindex("endmodule")
    text = text[:end] + LOADED_ALWAYS[arguments.mutant] + text[end:]

os.makedirs(arguments.folder, exist_ok=True)
output = os.path.join(arguments.folder, os.path.basename(source))
open(output, "w").write(text)
print(f"{output}: {arguments.mutant}")
