#!/usr/bin/env python3
# Golden vectors for the testbench

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import tce_model as model  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def tile(src, length, mode, row, bar, bar_last, meta=0, fmt=0, swz=0, meta_row=0):
    return model.Descriptor(src=src, meta=meta, length=length, mode=mode, fmt=fmt, swz=swz,
                            row=row, meta_row=meta_row, bar=bar, bar_last=bar_last)


DESCRIPTORS = [
    # BF16 128x64 tile with metadata, 144 sectors
    tile(0x0123_4000, 128 * 64 - 1, 1, 0, 0, 1, meta=0x0123_8000, fmt=1, swz=3, meta_row=512),

    # FP8 expansion across the address and row wraps, short last group
    tile(0x3_FFFF_FFFC, 10 * 64 - 1, 1, 1020, 1, 0, meta=0x00A0_0000, fmt=0, swz=1, meta_row=300),
    tile(0x0200_0000, 13 * 64 - 1, 2, 100, 1, 1, meta=0x0200_1000, fmt=1, swz=2, meta_row=200),

    # Dense tiles with short last sectors, mode 3 taken as dense
    tile(0x0300_0000, 20 * 64 + 36, 0, 1015, 2, 0, swz=0),
    tile(0x0300_0100, 5 * 64 + 7, 3, 40, 2, 1, swz=3),

    # FP8 expansion with metadata addresses wrapping at 2^34
    tile(0x3_FFFF_FFF9, 16 * 64 - 1, 1, 300, 3, 1, meta=0x3_FFFF_FFFF, fmt=0, swz=0, meta_row=700),

    # Three descriptors on one barrier, metadata rows wrapping
    tile(0x0400_0000, 20 * 64 - 1, 1, 500, 4, 0, meta=0x0400_0800, fmt=1, swz=2, meta_row=1023),
    tile(0x0500_0000, 9 * 64 - 1, 2, 600, 4, 0, meta=0x0500_0040, fmt=0, swz=3, meta_row=800),
    tile(0x0600_0000, 40 * 64 - 1, 0, 700, 4, 1, swz=1),

    # Second use of barrier 0 and small tiles
    tile(0x0700_0000, 0, 0, 900, 0, 1, swz=2),
    tile(0x0800_0000, 63, 1, 910, 6, 1, meta=0x0800_0010, fmt=1, swz=1, meta_row=920),
    tile(0x0900_0000, 8 * 64 - 1, 2, 930, 7, 1, meta=0x0900_0100, fmt=1, swz=1, meta_row=940),
]


def golden_lines():
    result = model.run(DESCRIPTORS, model.golden_l2)
    descriptors = [f"{desc.word():032x}" for desc in DESCRIPTORS] + ["f" * 32]
    beats = [f"{beat.word():077x}" for sector in result.beats for beat in sector] + ["f" * 77]
    completions = [f"{bar | (error << 4):02x}" for bar, error in result.completions] + ["ff"]
    return {
        "golden_desc.hex": descriptors,
        "golden_beats.hex": beats,
        "golden_bar.hex": completions,
    }


def main():
    for name, lines in golden_lines().items():
        path = CASES / name
        path.write_text("\n".join(lines) + "\n")
        print(f"wrote {path.relative_to(CASES.parent.parent)}: {len(lines) - 1} entries")


if __name__ == "__main__":
    main()
