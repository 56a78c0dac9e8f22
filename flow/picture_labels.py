#!/usr/bin/env python3
"""Writes macro and channel names onto a layout picture of the die."""

import argparse
import json
import subprocess


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True, help="the floorplan's plan, with macros and columns")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--margin", type=float, required=True, help="um of picture around the die")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    width_um = plan["die"][2] - plan["die"][0] + 2 * args.margin
    height_um = plan["die"][3] - plan["die"][1] + 2 * args.margin
    size = subprocess.run(["magick", "identify", "-format", "%w %h", args.picture],
                          capture_output=True, text=True, check=True).stdout.split()
    width_px, height_px = int(size[0]), int(size[1])
    scale = min(width_px / width_um, height_px / height_um)

    def pixel(x, y):
        return (x + args.margin) * scale, height_px - (y + args.margin) * scale

    command = ["magick", args.picture, "-font", "DejaVu-Sans", "-gravity", "NorthWest"]

    # Macros by their unit's instance name, turned upright where the macro is narrow
    for name, macro in plan["macros"].items():
        label = name.removesuffix(".u_macro").split(".")[-1].removeprefix("u_")
        x, y = macro["location"]
        w, h = macro["size"]
        cx, cy = pixel(x + w / 2, y + h / 2)
        upright = w < 12
        points = 12 if upright else 13
        dx = -points / 2 if upright else -len(label) * points * 0.3
        dy = len(label) * points * 0.3 if upright else -points / 2
        command += ["-fill", "black", "-pointsize", str(points),
                    "-annotate", f"{'270x270' if upright else '0x0'}+{cx + dx:.0f}+{cy + dy:.0f}", label]

    # Channels along the bottom of the core
    for column in plan["columns"]:
        if "channel" not in column["name"]:
            continue
        left, right = column["x"]
        label = column["name"].removesuffix(" channel").replace(" and ", " & ")
        cx, cy = pixel((left + right) / 2, plan["core"][1] + 4)
        command += ["-fill", "white", "-undercolor", "#000000a0", "-pointsize", "12",
                    "-annotate", f"+{cx - len(label) * 3.4:.0f}+{cy - 16:.0f}", label, "+undercolor"]

    # A palette of 32 colours keeps the picture small enough for the README
    subprocess.run(command + ["-colors", "32", f"PNG8:{args.out}"], check=True)


if __name__ == "__main__":
    main()
