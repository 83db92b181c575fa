"""Mark the spare-cell clusters on a layout picture from flow/picture.tcl.

  mark_spares.py IMAGE SPARES TARGET TITLE [USED_REPORT] [--regions REGIONS]

REGIONS (from scripts/floorplan_regions.py) adds the floorplan's regions,
outlined in cyan with their names.
"""
import subprocess
import sys
from collections import defaultdict

WIDTH = 800
PAD = 3
STRIP = 26
MARK = "#ffff00"
REGION = "#00e5ff"
UNUSED = "#b4b4b4"
# The layout is darkened by this share so that the marks stand out
DIM = "40%"
FONT = "DejaVu-Sans"


def read_spares(path):
    clusters = defaultdict(list)
    with open(path) as handle:
        area = [float(word) for word in handle.readline().split()[1:]]
        for line in handle:
            name, *box = line.split()
            clusters[name.split("_")[1]].append((name, [float(word) for word in box]))
    return area, clusters


def read_used(path):
    with open(path) as handle:
        column = handle.readline().split().index("spare")
        return {line.split()[column] for line in handle if line.strip()}


def read_regions(path):
    regions = []
    with open(path) as handle:
        for line in handle:
            name, *box = line.split()
            regions.append((name.replace("_", " "), [float(word) for word in box]))
    return regions


def main(image, spares, target, title, used_report=None, regions=None):
    area, clusters = read_spares(spares)
    x0, y0, x1, y1 = area
    width, height = (int(word) for word in subprocess.check_output(
        ["identify", "-format", "%w %h", image], text=True).split())
    scale = WIDTH / (x1 - x0)
    # The picture keeps its aspect ratio, so one scale serves both axes
    shown_height = round(height * WIDTH / width)

    def pixels(box):
        return (scale * (box[0] - x0) - PAD, shown_height - scale * (box[3] - y0) - PAD,
                scale * (box[2] - x0) + PAD, shown_height - scale * (box[1] - y0) + PAD)

    used = read_used(used_report) if used_report else set()
    draw = []
    in_use = 0
    for cells in clusters.values():
        bound = [min(box[0] for _, box in cells), min(box[1] for _, box in cells),
                 max(box[2] for _, box in cells), max(box[3] for _, box in cells)]
        taken = [box for name, box in cells if name in used]
        if used_report and not taken:
            colour, stroke = UNUSED, 1
        elif used_report:
            colour, stroke = MARK, 3
        else:
            colour, stroke = MARK, 2
        draw.append("stroke %s stroke-width %d fill none rectangle %.1f,%.1f %.1f,%.1f"
                    % ((colour, stroke) + pixels(bound)))
        if taken:
            in_use += 1
    if regions:
        for name, box in regions:
            left, top, right, bottom = pixels(box)
            draw.append("stroke %s stroke-width 2 fill none rectangle %.1f,%.1f %.1f,%.1f"
                        % (REGION, left + PAD, top + PAD, right - PAD, bottom - PAD))
            draw.append("stroke none fill %s font %s font-size 13 text %.1f,%.1f '%s'"
                        % (REGION, FONT, left + PAD + 4, top + PAD + 15, name))
    missing = used - {name for cells in clusters.values() for name, _ in cells}
    if missing:
        sys.exit("mark_spares: not in the layout: " + " ".join(sorted(missing)))

    count = len(clusters)
    size = max(len(cells) for cells in clusters.values())
    if used_report:
        legend = [(MARK, "yellow: the %d clusters that hold the %d spares in use" % (in_use, len(used))),
                  (UNUSED, "grey: the %d unused clusters" % (count - in_use))]
    else:
        legend = [(MARK, "yellow: the %d spare-cell clusters (%d cells each)" % (count, size))]

    if regions:
        legend.append((REGION, "cyan: %d regions" % len(regions)))

    # Legend strip under the layout: the title, then a swatch and its text per colour
    strip = ["(", "-background", "black", "-fill", "white", "-font", FONT, "-pointsize", "13",
             "-size", "8x14", "xc:black", "+size", "label:%s   " % title]
    for colour, text in legend:
        strip += ["(", "-size", "18x14", "xc:black", "-fill", "none", "-stroke", colour,
                  "-strokewidth", "2", "-draw", "rectangle 2,1 15,12", ")",
                  "+size", "-fill", "white", "-stroke", "none", "label: %s   " % text]
    strip += ["+append", "-gravity", "west", "-extent", "%dx%d" % (WIDTH, STRIP), ")"]

    command = ["convert", image, "-resize", "%dx" % WIDTH, "-fill", "black", "-colorize", DIM]
    for line in draw:
        command += ["-draw", line]
    command += strip + ["-background", "black", "-gravity", "center", "-append",
                        "+repage", "-depth", "8", "-colors", "128", target]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    arguments = sys.argv[1:]
    region_file = None
    if "--regions" in arguments:
        index = arguments.index("--regions")
        region_file = arguments[index + 1]
        del arguments[index:index + 2]
    main(*arguments, regions=read_regions(region_file) if region_file else None)
