import argparse
import pathlib
import sys

# A transfer ends as soon as its command is written.
EARLY_END = ("          end else if (!cmd_full) begin\n            state <= WAIT;\n",
             "          end else if (!cmd_full) begin\n            state <= ERROR_LAST;\n")

# The slave's reset is released two hclk edges after the port, as it was
# when the slave took the synchronised fabric reset.
LATE_RESET = ("  always_ff @(posedge hclk) begin\n    if (!hrst_n) begin\n",
              "  logic hrst_late1;\n"
              "  logic hrst_late2;\n\n"
              "  always_ff @(posedge hclk) begin\n"
              "    hrst_late1 <= hrst_n;\n"
              "    hrst_late2 <= hrst_late1;\n"
              "  end\n\n"
              "  always_ff @(posedge hclk) begin\n    if (!hrst_late2) begin\n")

MUTATIONS = {"early_end": EARLY_END, "late_reset": LATE_RESET}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of tfu_ahb_slave with one fault put in.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="early_end")
    arguments = parser.parse_args()

    original, mutant = MUTATIONS[arguments.mutation]
    text = arguments.source.read_text()
    found = text.count(original)
    if found != 1:
        sys.exit(f"expected one match for {arguments.mutation} in {arguments.source}, found {found}")

    # early_end: ERROR_LAST shares IDLE's branch, so the next edge raises
    # hreadyout with OKAY while the response is still on its way.
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(original, mutant))


if __name__ == "__main__":
    main()
