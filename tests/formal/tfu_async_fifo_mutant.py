import argparse
import pathlib
import sys

# The read side ends its drain without waiting to see the write pointer
# cleared.
NO_ZERO_WAIT = ("rd_other_stop_held &&\n                               rd_zero_held;\n",
                "rd_other_stop_held;\n")

MUTATIONS = {"no_zero_wait": NO_ZERO_WAIT}


def main():
    parser = argparse.ArgumentParser(description="Write a copy of tfu_async_fifo with one fault put in.")
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--mutation", choices=sorted(MUTATIONS), default="no_zero_wait")
    arguments = parser.parse_args()

    original, mutant = MUTATIONS[arguments.mutation]
    text = arguments.source.read_text()
    found = text.count(original)
    if found != 1:
        sys.exit(f"expected one match for {arguments.mutation} in {arguments.source}, found {found}")

    # no_zero_wait: a clear that the write side makes after the drain has
    # ended moves the write pointer under a running read side.
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text.replace(original, mutant))


if __name__ == "__main__":
    main()
