#!/usr/bin/env python3
# PNG from a plain PPM (P3), such as the global route stage's usage picture
# (build/flow/reports/global_route_usage.ppm), scaled up by a whole factor

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from heatmap_png import write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Convert a plain PPM (P3) picture to PNG")
    parser.add_argument("ppm")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=2, help="pixels a source pixel, each way")
    arguments = parser.parse_args()
    words = []
    for line in Path(arguments.ppm).read_text().splitlines():
        words.extend(line.split("#", 1)[0].split())
    if len(words) < 4 or words[0] != "P3":
        sys.exit(f"FAIL: {arguments.ppm} is not a plain PPM (P3)")
    width, height, top = (int(word) for word in words[1:4])
    values = [int(word) for word in words[4:]]
    if len(values) != width * height * 3:
        sys.exit(f"FAIL: {arguments.ppm} has {len(values)} values, {width * height * 3} expected")
    scale = arguments.scale
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            rgb = [round(value * 255 / top) for value in values[(y * width + x) * 3:(y * width + x) * 3 + 3]]
            row.extend(rgb * scale)
        pixels.extend(row * scale)
    write_png(arguments.png, width * scale, height * scale, pixels)
    print(f"wrote {arguments.png} ({width * scale} x {height * scale})")


if __name__ == "__main__":
    main()
