# ============================================================================
# abstract_tracks.py : reserved Metal5 tracks left open in an abstract
# ============================================================================
#
# python3 flow/python/abstract_tracks.py LEF

import sys

LAYER = "Metal5"

# In nm, so that a keep-out edge that a shape touches is not an overlap.
# Every fourth 0.42 um track from the origin, kept out by half the minimum
# width and the minimum spacing.
PITCH = 1680
HALF_KEEPOUT = 100 + 210


def main():
    if len(sys.argv) != 2:
        print("usage: abstract_tracks.py LEF")
        return 2
    path = sys.argv[1]
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        print(f"ABSTRACT ERROR {error}")
        return 2

    size = None
    pins = 0
    rectangles = 0
    closed = []
    section = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pins += 1
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "obs" and len(words) == 1:
            section = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section == "obs" and layer == LAYER:
            try:
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
            except ValueError:
                print(f"ABSTRACT ERROR {path}:{number}: unparsed line {line.strip()!r}")
                return 2
            rectangles += 1
            low, high = min(y1, y2), max(y1, y2)
            track = ((low - HALF_KEEPOUT) // PITCH + 1) * PITCH
            if track - HALF_KEEPOUT < high:
                closed.append((number, track / 1000, line.strip()))

    if size is None or pins == 0:
        print(f"ABSTRACT ERROR {path}: no SIZE or no PIN, not an abstract")
        return 2
    print(f"{path}: {size[0]:.2f} x {size[1]:.2f} um, {pins} pins, {rectangles} {LAYER} obstructions, "
          f"{int(size[1] * 1000) // PITCH + 1} reserved tracks")
    for number, track, text in closed[:10]:
        print(f"  line {number}: {text} covers the reserved track at y = {track:.2f}")
    if closed:
        print(f"ABSTRACT FAIL {len(closed)} {LAYER} obstructions on reserved tracks")
        return 1
    print("ABSTRACT PASS every reserved track open")
    return 0


if __name__ == "__main__":
    sys.exit(main())
