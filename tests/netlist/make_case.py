"""Inputs of the netlist testbench from a stream manifest of make_streams.py --hex."""

import argparse
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, REPO)

from model import regset  # noqa: E402
from model.regset import RENDITIONS  # noqa: E402

BURST_WORDS = 64


def read_manifest(path):
    case = {"channels": [{"streams": [], "sets": []}, {"streams": [], "sets": []}]}
    channel = None
    geometry = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key, values = fields[0], fields[1:]
            if key == "timing":
                case["timing"] = [int(v) for v in values]
            elif key == "frames":
                case["frames"] = int(values[0])
            elif key == "expect":
                case["expect"] = values[0]
            elif key == "channel":
                channel = case["channels"][int(values[0])]
            elif key == "stream":
                channel["streams"].append(values[1])
            elif key in ("reset", "set"):
                numbers = values if key == "reset" else values[2:]
                geometry = {"path": None if key == "reset" else values[1],
                            "source": [int(v) for v in numbers],
                            "renditions": []}
                if key == "reset":
                    case["reset"] = geometry
                else:
                    channel["sets"].append(geometry)
            elif key == "rendition":
                geometry["renditions"].append([int(v) for v in values[1:]])
    return case


def burst_writes(writes):
    """Same grouping as the core testbench: consecutive addresses, COMMIT and CONTROL alone."""
    lines = []
    last = None
    length = 0
    for address, data in writes:
        joined = (last is not None and address == last + 1 and length < BURST_WORDS
                  and address not in (regset.COMMIT, regset.CONTROL)
                  and last not in (regset.COMMIT, regset.CONTROL))
        length = length + 1 if joined else 1
        lines.append(f"{0 if joined else 1:01x}{address:04x}{data:08x}")
        last = address
    return lines


def startup_writes(chains):
    """The register files of each channel in turn, less the coefficient
    words that the committed sets never read: banks that COEF_BANK does not
    select, and words that already hold the value (a write to both channels
    followed by the same word to one). A channel with more than one file
    commits once, after its last file, because a channel drops writes while
    its commit is pending."""
    selected = []
    files = []
    for channel, paths in enumerate(chains):
        writes = []
        for index, path in enumerate(paths):
            last = index == len(paths) - 1
            writes += [write for write in regset.read_file(path) if last or write[0] != regset.COMMIT]
        state = regset.new_state()
        regset.apply_writes(state, writes)
        selected.append(state[channel].coef_bank)
        files.append(writes)

    held = {}
    kept = []
    for writes in files:
        for address, data in writes:
            if address >= regset.COEF_BASE:
                offset = address - regset.COEF_BASE
                select, bank, rendition = offset >> 12, (offset >> 11) & 1, (offset >> 9) & 3
                targets = [0, 1] if select == regset.COEF_BOTH else [select]
                read = [c for c in targets if (selected[c] >> rendition) & 1 == bank]
                if all(held.get((c, offset & 0xFFF)) == data for c in read):
                    continue
                for c in targets:
                    held[(c, offset & 0xFFF)] = data
            kept.append((address, data))
    return kept


def link(target, name):
    if os.path.lexists(name):
        os.remove(name)
    os.symlink(target, name)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("manifest")
    parser.add_argument("out_dir")
    parser.add_argument("--then", nargs=2, metavar=("CH0_FILE", "CH1_FILE"),
                        help="register file of each channel to write after its first one, "
                             "whose geometry and expected frames the testbench then takes")
    args = parser.parse_args(argv)

    case = read_manifest(args.manifest)
    chosen = [0, 0]
    if args.then:
        for c, name in enumerate(args.then):
            paths = [os.path.basename(entry["path"]) for entry in case["channels"][c]["sets"]]
            if name not in paths:
                raise SystemExit(f"channel {c} has no register set {name}")
            chosen[c] = paths.index(name)
    out_dir = os.path.abspath(args.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    width, height, line_total, frame_lines, first_active = case["timing"]

    # Images shared by frames, and the expected output of set 0 for each
    image_counts = []
    for c, channel in enumerate(case["channels"]):
        images = []
        for path in channel["streams"]:
            if path not in images:
                images.append(path)
        for i, path in enumerate(images):
            link(path, os.path.join(out_dir, f"stream_c{c}_i{i}.hex"))
            frame = channel["streams"].index(path)
            for r in range(RENDITIONS):
                expect = os.path.join(case["expect"], f"ch{c}_set{chosen[c]}_r{r}_f{frame}.hex")
                if not os.path.exists(expect):
                    raise SystemExit(f"missing {expect}")
                link(expect, os.path.join(out_dir, f"expect_c{c}_r{r}_i{i}.hex"))
        with open(os.path.join(out_dir, f"frames_c{c}.hex"), "w") as handle:
            handle.writelines(f"{images.index(path):x}\n" for path in channel["streams"])
        image_counts.append(len(images))

    chains = []
    for c, channel in enumerate(case["channels"]):
        paths = [channel["sets"][0]["path"]]
        if chosen[c]:
            paths.append(channel["sets"][chosen[c]]["path"])
        chains.append(paths)
    writes = startup_writes(chains)
    with open(os.path.join(out_dir, "writes.hex"), "w") as handle:
        handle.write("\n".join(burst_writes(writes)) + "\n")

    # The lock run writes the channel registers and commits first and the
    # coefficients only once the engine's PLL runs, because coefficient
    # writes are lost while the engine domain is in reset.
    early = [write for write in writes if write[0] < regset.COEF_BASE]
    late = [write for write in writes if write[0] >= regset.COEF_BASE]
    with open(os.path.join(out_dir, "writes_lock.hex"), "w") as handle:
        handle.write("\n".join(burst_writes(early) + burst_writes(late)) + "\n")

    params = [
        ("SOURCE_WIDTH", width), ("SOURCE_HEIGHT", height), ("LINE_TOTAL", line_total),
        ("FRAME_LINES", frame_lines), ("FIRST_ACTIVE", first_active),
        ("FRAMES", case["frames"]), ("WRITES", len(writes)), ("IMAGES", max(image_counts)),
        ("LOCK_EARLY", len(early)),
    ]

    # Geometry g (0 reset, 1 and 2 the committed set of each channel), field
    # 4 r + k for width, height, line length and line valid start, then delay
    # and period
    fields = []
    for geometry in [case["reset"]] + [channel["sets"][chosen[c]] for c, channel in enumerate(case["channels"])]:
        for rendition in geometry["renditions"]:
            fields += rendition
        fields += geometry["source"][2:4]
    packed = ", ".join(f"32'd{value}" for value in reversed(fields))

    with open(os.path.join(out_dir, "case.vh"), "w") as handle:
        handle.write("// Generated by tests/netlist/make_case.py\n")
        handle.write(f'localparam CASE_DIR = "{out_dir}";\n')
        for name, value in params:
            handle.write(f"localparam integer {name} = {value};\n")
        handle.write(f"localparam [{32 * len(fields) - 1}:0] GEOMETRY = {{{packed}}};\n")
    print(f"{out_dir}: {len(writes)} register writes, {case['frames']} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
