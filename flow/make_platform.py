#!/usr/bin/env python3
import argparse
import re
import shutil
from pathlib import Path

TOP_LAYER = 7
# V9 and Pad stand on M9 alone, so they go with it.
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
CELL_LEFS = [
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram7_256x32.lef",
]


def cut_tech_lef(text):
    # Blocks are LAYER, VIA and VIARULE definitions, each closed by "END name".
    # A block goes if it defines a removed layer or draws on one (vias and via rules).
    output = []
    block = None
    drop = False
    in_properties = False
    for line in text.splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            in_properties = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            in_properties = False
        starts_block = (
            not in_properties
            and len(words) >= 2
            and words[0] in ("LAYER", "VIA", "VIARULE")
            and not line.rstrip().endswith(";")
        )
        if block is None and starts_block:
            block = words[1]
            drop = words[0] == "LAYER" and block in REMOVED_LAYERS
            lines = [line]
            continue
        if block is not None:
            lines.append(line)
            if len(words) >= 2 and words[0] == "LAYER" and words[1].rstrip(";") in REMOVED_LAYERS:
                drop = True
            if words[:2] == ["END", block]:
                if not drop:
                    output.extend(lines)
                block = None
            continue
        output.append(line)
    if block is not None:
        raise SystemExit(f"technology LEF ends inside block {block}")
    return "".join(output)


def mentions_removed(line):
    return any(re.search(rf"\b{name}\b", line) for name in REMOVED_LAYERS)


def cut_rc_script(text):
    return "".join(line for line in text.splitlines(keepends=True) if not mentions_removed(line))


def cut_tracks(text):
    return "".join(line for line in text.splitlines(keepends=True) if not mentions_removed(line))


def cut_extraction_rules(text):
    # OpenRCX rules count layers by routing level (M1 = 1 .. Pad = 10). Sections of levels
    # above the top go, as do sections that name a level above it as neighbour. The new top
    # keeps empty UNDER and DIAGUNDER tables and loses OVERUNDER, as the old top had.
    sections = re.split(r"\n(?=Metal \d+ )", text)
    head = sections[0].replace("LayerCount 10", f"LayerCount {TOP_LAYER}")
    if f"LayerCount {TOP_LAYER}" not in head:
        raise SystemExit("extraction rules: LayerCount not found")
    kept = [head]
    footer = ""
    for section in sections[1:]:
        if "END DensityModel" in section:
            section, footer = section.split("END DensityModel", 1)
            footer = "END DensityModel" + footer
        title = section.split("\n", 1)[0].split()
        level = int(title[1])
        neighbours = [int(word) for word in title[2:] if word.isdigit()]
        if level > TOP_LAYER:
            continue
        if any(neighbour > TOP_LAYER for neighbour in neighbours):
            continue
        if level == TOP_LAYER and title[2:] in (["UNDER"], ["DIAGUNDER"]):
            section = f"Metal {level} {title[2]}\nWIDTH Table 0 entries: \n"
        if level == TOP_LAYER and title[2:] == ["OVERUNDER"]:
            continue
        kept.append(section.rstrip("\n") + "\n")
    if not footer:
        raise SystemExit("extraction rules: END DensityModel not found")
    return "\n".join(kept) + footer


def write(path, text, source):
    path.write_text(text)
    print(f"wrote {path} from {source}")


def main():
    parser = argparse.ArgumentParser(description="Seven-layer ASAP7 platform for the layout flow.")
    parser.add_argument("--kit", required=True, help="stock ASAP7 platform folder")
    parser.add_argument("--out", required=True, help="folder for the generated platform")
    parser.add_argument("--min-layer", default="M2")
    parser.add_argument("--min-clock-layer", default="M4")
    parser.add_argument("--adjustment", default="0.25", help="global-route capacity reduction")
    args = parser.parse_args()

    kit = Path(args.kit)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    top = f"M{TOP_LAYER}"

    source = kit / "lef/asap7_tech_1x_201209.lef"
    write(out / "tech.lef", cut_tech_lef(source.read_text()), source)

    source = kit / "setRC.tcl"
    write(out / "setRC.tcl", cut_rc_script(source.read_text()), source)

    source = kit / "openRoad/make_tracks.tcl"
    write(out / "make_tracks.tcl", cut_tracks(source.read_text()), source)

    source = kit / "rcx_patterns.rules"
    write(out / "rcx_patterns.rules", cut_extraction_rules(source.read_text()), source)

    routing = (
        f"set_global_routing_layer_adjustment {args.min_layer}-{top} {args.adjustment}\n"
        f"set_routing_layers -clock {args.min_clock_layer}-{top}\n"
        f"set_routing_layers -signal {args.min_layer}-{top}\n"
    )
    write(out / "fastroute.tcl", routing, kit / "fastroute.tcl")

    for name in CELL_LEFS:
        shutil.copyfile(kit / "lef" / name, out / name)
        print(f"copied {kit / 'lef' / name}")


if __name__ == "__main__":
    main()
