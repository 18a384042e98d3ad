"""Lane stream from model/link.py for the decoder bench, with the symbols it carries."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import link  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--symbols", type=int, default=2)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--flip", type=int, default=-1, help="lane bit to invert")
    parser.add_argument("--drop", type=int, default=-1, help="cell to leave out")
    args = parser.parse_args(argv)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    per_sector = []
    for sector in range(3):
        symbols = []
        for s in range(args.symbols):
            header = link.make_header(sector, sector, 2 + s, 5, 0x08 if s == 0 else 0)
            parts = rng.integers(-2048, 2048, size=(1344, 4))
            data = np.stack([parts[:, 0] + 1j * parts[:, 1], parts[:, 2] + 1j * parts[:, 3]], axis=-1)
            symbols.append((header, data))
        per_sector.append(symbols)
        words = []
        for header, data in symbols:
            words.append(header)
            words.extend(link.symbol_words(data))
        (folder / f"exp{sector}.hex").write_text("".join(f"{w:012x}\n" for w in words))

    cells = link.arbitrate(per_sector)
    if args.drop >= 0:
        del cells[args.drop]
    idle = [int(v) for v in rng.integers(0, 4, size=len(cells))]
    groups = link.group_stream(cells, idle_before=idle) + [("idle", link.IDLE_GROUP)] * 4
    lanes, _ = link.serialize(groups)
    if args.flip >= 0:
        lanes[args.flip % 5, args.flip // 5] ^= 1
    lead = rng.integers(0, 2, size=(5, 37)).astype(np.uint8)
    lanes = np.concatenate([lead, lanes], axis=1)
    (folder / "lanes.txt").write_text("".join("".join(str(int(lanes[l, n])) for l in range(4, -1, -1)) + "\n"
                                              for n in range(lanes.shape[1])))
    (folder / "decoder.args").write_text(" ".join(
        [f"+lanes={folder / 'lanes.txt'}", f"+nbits={lanes.shape[1]}"]
        + [f"+exp{k}={folder / f'exp{k}.hex'} +nsym{k}={args.symbols}" for k in range(3)]) + "\n")
    check = link.parse(lanes)
    print(f"model parser: {len(check['cells'])} cells, {check['crc_errors']} CRC errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
