"""Lane stream from model/link.py (format 0) or tb/link/cells.py (format 1) for the decoder bench, with the symbols it carries."""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import link  # noqa: E402
from tb.link.cells import FORMAT_1, pack_noise, symbol_body  # noqa: E402


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--symbols", type=int, default=2)
    parser.add_argument("--seed", type=int, default=5)
    parser.add_argument("--flip", type=int, default=-1, help="lane bit to invert")
    parser.add_argument("--drop", type=int, default=-1, help="cell to leave out")
    parser.add_argument("--wrong-noise", type=int, default=-1, help="expected noise word of sector 0 to alter")
    parser.add_argument("--format", type=int, choices=(0, 1), default=0, help="cell format of the stream")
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
            noise = rng.integers(0, 64, size=(1344, 2))
            symbols.append((header, data, noise))
        if args.format == 1:
            per_sector.append([(header, symbol_body(data, noise)) for header, data, noise in symbols])
        else:
            per_sector.append([(header, data) for header, data, _ in symbols])
        words = []
        noise_words = []
        for header, data, noise in symbols:
            words.append(header)
            words.extend(link.symbol_words(data))
            noise_words.extend(pack_noise(noise[4 * q:4 * q + 4]) for q in range(336))
        if sector == 0 and args.wrong_noise >= 0:
            noise_words[args.wrong_noise] ^= 1
        (folder / f"exp{sector}.hex").write_text("".join(f"{w:012x}\n" for w in words))
        (folder / f"noise{sector}.hex").write_text("".join(f"{w:012x}\n" for w in noise_words))

    cells = FORMAT_1.arbitrate(per_sector) if args.format == 1 else link.arbitrate(per_sector)
    if args.drop >= 0:
        del cells[args.drop]
    idle = [int(v) for v in rng.integers(0, 4, size=len(cells))]
    stream = FORMAT_1.group_stream if args.format == 1 else link.group_stream
    groups = stream(cells, idle_before=idle) + [("idle", link.IDLE_GROUP)] * 4
    lanes, _ = link.serialize(groups)
    if args.flip >= 0:
        lanes[args.flip % 5, args.flip // 5] ^= 1
    lead = rng.integers(0, 2, size=(5, 37)).astype(np.uint8)
    lanes = np.concatenate([lead, lanes], axis=1)
    (folder / "lanes.txt").write_text("".join("".join(str(int(lanes[l, n])) for l in range(4, -1, -1)) + "\n"
                                              for n in range(lanes.shape[1])))
    (folder / "decoder.args").write_text(" ".join(
        [f"+lanes={folder / 'lanes.txt'}", f"+nbits={lanes.shape[1]}"]
        + [f"+exp{k}={folder / f'exp{k}.hex'} +noise{k}={folder / f'noise{k}.hex'} +nsym{k}={args.symbols}"
           for k in range(3)]) + "\n")
    check = FORMAT_1.parse(lanes) if args.format == 1 else link.parse(lanes)
    print(f"model parser: {len(check['cells'])} cells, {check['crc_errors']} CRC errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
