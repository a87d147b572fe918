import argparse
import pathlib
import sys

ORIGINAL = "          end else if (!cmd_full) begin\n            state <= WAIT;\n"
MUTANT = "          end else if (!cmd_full) begin\n            state <= ERROR_LAST;\n"


def main():
    parser = argparse.ArgumentParser(description="Write a copy of tfu_ahb_slave in which a transfer ends "
                                                 "as soon as its command is written.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    text = arguments.source.read_text()
    found = text.count(ORIGINAL)
    if found != 1:
        sys.exit(f"expected one PUSH-to-WAIT transition in {arguments.source}, found {found}")

    # ERROR_LAST shares IDLE's branch, so the next edge raises hreadyout with
    # OKAY while the response is still on its way.
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(ORIGINAL, MUTANT))


if __name__ == "__main__":
    main()
