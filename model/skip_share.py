import argparse
from pathlib import Path

from ganges_model import READOUT_ROWS, REFINE_ROWS, VERTICAL_RANGE, Config, positions_read

POSITIONS = 2 * (2 * VERTICAL_RANGE + 1)
FIELD_1080I = (120, 34)


def shares(config):
    macroblocks = [(mbx, mby) for mby in range(config.height) for mbx in range(config.width)]
    result = []
    for partition in range(4):
        read = sum(positions_read(partition, mbx, mby, config) for mbx, mby in macroblocks)
        total = POSITIONS * len(macroblocks)
        skipped = total - read
        reads_before = (16 * POSITIONS + REFINE_ROWS + READOUT_ROWS) * len(macroblocks)
        result.append((skipped / total, 16 * skipped / reads_before))
    return result


def case_size(folder):
    words = [line for line in Path(folder, "params.hex").read_text().splitlines() if not line.startswith("//")]
    return int(words[0], 16), int(words[1], 16), int(words[6], 16)


def main():
    parser = argparse.ArgumentParser(description="share of search positions that read no bank, by the skip rule")
    parser.add_argument("cases", nargs="*", help="case folders, each with its params.hex")
    arguments = parser.parse_args()

    pictures = [("1080i field", *FIELD_1080I, 10)]
    pictures += [(Path(folder).name, *case_size(folder)) for folder in arguments.cases]
    print(f"{'picture':16s} {'W':>4s} {'H':>3s}  skipped positions, partitions 0 to 3   bank reads saved, partition 0")
    for name, width, height, columns in pictures:
        figures = shares(Config(width=width, height=height, columns=columns))
        positions = "  ".join(f"{skipped:6.2%}" for skipped, saved in figures)
        print(f"{name:16s} {width:4d} {height:3d}  {positions}          {figures[0][1]:6.2%}")


if __name__ == "__main__":
    main()
