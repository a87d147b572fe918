import argparse
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[3]

# Each mutation names its file, its module and one statement, which must occur
# exactly once in the file, with the text that replaces it.
MUTATIONS = {
    # Bank survivor 24: '!held' stuck at 1 in the previous-line update
    "bank_held_one": (
        "rtl/bank/tfu_bank_lookup.sv", "tfu_bank_lookup",
        "if ((is_lookup && !held) || is_merge) begin",
        "if ((is_lookup && 1'b1) || is_merge) begin",
    ),
    # Bad input for the bank check: '!held' stuck at 0 in the same expression
    "bank_held_zero": (
        "rtl/bank/tfu_bank_lookup.sv", "tfu_bank_lookup",
        "if ((is_lookup && !held) || is_merge) begin",
        "if ((is_lookup && 1'b0) || is_merge) begin",
    ),
    # Top survivor 105: count_ge16 resets to 1
    "front_reset_one": (
        "rtl/top/tfu_front.sv", "tfu_front",
        "count_ge16 <= 1'b0;",
        "count_ge16 <= 1'b1;",
    ),
    # Bad input for the top check: the value count_ge16 loads after reset inverted
    "front_load_inverted": (
        "rtl/top/tfu_front.sv", "tfu_front",
        "count_ge16 <= limits_next[1];",
        "count_ge16 <= !limits_next[1];",
    ),
}


def mutate(name):
    path, module, original, mutated = MUTATIONS[name]
    text = (ROOT / path).read_text()

    if text.count(original) != 1:
        raise SystemExit(f"{path}: '{original}' occurs {text.count(original)} times, expected once")
    text = text.replace(original, mutated)

    header = re.compile(rf"^module\s+{module}\b", re.MULTILINE)
    text, renamed = header.subn(f"module {module}_mutant", text)
    if renamed != 1:
        raise SystemExit(f"{path}: module {module} not found")

    return f"{module}_mutant.sv", text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    file_name, text = mutate(args.mutation)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / file_name).write_text(text)
    print(args.out / file_name)


if __name__ == "__main__":
    main()
