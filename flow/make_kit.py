#!/usr/bin/env python3
"""Build the reduced ASAP7 kit (no SLVT) under build/kit from the installed platform."""

import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

THRESHOLDS = ("R", "L")
LIBERTY_THRESHOLDS = ("RVT", "LVT")
CORNERS = ("SS", "TT", "FF")
MACROS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_32x46")
SLVT_MARK = re.compile(r"_ASAP7_75t_SL\b|_SLVT_|_SL_")

LIBERTY_GROUPS = {
    "AO": "211120",
    "OA": "211120",
    "SIMPLE": "211120",
    "INVBUF": "220122",
    "SEQ": "220123",
}


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("make_kit: FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        sys.exit(f"make_kit: no ASAP7 platform at {path}")
    return path


def kit_files(platform):
    """Map every output path of the kit to its source file."""
    files = {}
    lef = platform / "lef"
    files["lef/asap7_tech_1x_201209.lef"] = lef / "asap7_tech_1x_201209.lef"
    for flavour in THRESHOLDS:
        name = f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
        files[f"lef/{name}"] = lef / name
        name = f"asap7sc7p5t_28_{flavour}_220121a.gds"
        files[f"gds/{name}"] = platform / "gds" / name

    liberty = platform / "lib" / "NLDM"
    for flavour in LIBERTY_THRESHOLDS:
        for corner in CORNERS:
            for group, stamp in LIBERTY_GROUPS.items():
                base = f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{stamp}.lib"
                source = liberty / base
                if not source.exists():
                    source = liberty / (base + ".gz")
                files[f"lib/{base}"] = source

    for macro in MACROS:
        files[f"lef/{macro}.lef"] = lef / f"{macro}.lef"
        files[f"lib/{macro}.lib"] = liberty / f"{macro}.lib"

    files["tracks/make_tracks.tcl"] = platform / "openRoad" / "make_tracks.tcl"
    files["rc/setRC.tcl"] = platform / "setRC.tcl"
    files["rc/rcx_patterns.rules"] = platform / "rcx_patterns.rules"
    files["klayout/asap7.lyp"] = platform / "KLayout" / "asap7.lyp"
    files["klayout/asap7.lyt"] = platform / "KLayout" / "asap7.lyt"
    return files


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def read_source(source):
    if source.suffix == ".gz":
        with gzip.open(source, "rb") as handle:
            return handle.read()
    return source.read_bytes()


def layout_technology(text, kit):
    """Point the KLayout technology at the reduced kit's LEFs only."""
    lefs = "".join(
        f"   <lef-files>{kit / 'lef' / name}</lef-files>\n"
        for name in [
            "asap7_tech_1x_201209.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef",
            "asap7sc7p5t_28_L_1x_220121a.lef",
        ] + [f"{macro}.lef" for macro in MACROS]
    )
    text = re.sub(r"[ \t]*<lef-files>.*?</lef-files>\n", "", text)
    text = text.replace("   <dbu>0.00025</dbu>\n   <produce-net-names>",
                        lefs + "   <dbu>0.00025</dbu>\n   <produce-net-names>", 1)
    text = re.sub(r"<base-path>.*?</base-path>", f"<base-path>{kit / 'klayout'}/</base-path>", text)
    return text


def gds_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def check_clean(kit):
    """Fail on any SLVT file name, LEF macro, Liberty cell or GDS cell left in the kit."""
    faults = []
    for path in sorted(kit.rglob("*")):
        if not path.is_file() or path.name == "manifest.json":
            continue
        if SLVT_MARK.search(path.name):
            faults.append(f"{path}: SLVT file")
            continue
        if path.suffix == ".gds":
            names = gds_cells(path)
            faults += [f"{path}: cell {name}" for name in names if name.endswith("_ASAP7_75t_SL")]
            continue
        # the technology LEF keeps its SLVT implant layers, so only cells are searched
        if path.suffix in (".lef", ".lib", ".tcl", ".lyt", ".rules"):
            text = path.read_text(errors="replace")
            for match in re.finditer(r"\w+_ASAP7_75t_SL\b|library \(\w*SLVT\w*\)", text):
                faults.append(f"{path}: {match.group(0)}")
                break
    return faults


def main():
    root = Path(__file__).resolve().parent.parent
    kit = root / "build" / "kit"
    platform = platform_dir()
    files = kit_files(platform)

    missing = [str(source) for source in files.values() if not source.exists()]
    if missing:
        sys.exit("make_kit: missing in the platform:\n  " + "\n  ".join(missing))

    # rebuild only when a source or this script changed, or the kit was made for another checkout: the layer
    # properties name the LEF files by their full path, and a GDS streamed with another checkout's paths lost every
    # cell and wire once that checkout was gone (runs/042)
    wanted = {name: digest(source) for name, source in files.items()}
    wanted["make_kit.py"] = digest(Path(__file__))
    manifest_path = kit / "manifest.json"
    if manifest_path.exists():
        manifest = json.loads(manifest_path.read_text())
        present = all((kit / name).exists() for name in files)
        if manifest.get("sources") == wanted and manifest.get("kit") == str(kit) and present:
            print(f"make_kit: {kit} is up to date ({len(files)} files)")
            return 0

    if kit.exists():
        shutil.rmtree(kit)
    for name, source in files.items():
        target = kit / name
        target.parent.mkdir(parents=True, exist_ok=True)
        data = read_source(source)
        if target.suffix == ".lyt":
            data = layout_technology(data.decode(), kit).encode()
        target.write_bytes(data)

    faults = check_clean(kit)
    if faults:
        print("make_kit: SLVT content in the reduced kit:", file=sys.stderr)
        for fault in faults[:20]:
            print("  " + fault, file=sys.stderr)
        shutil.rmtree(kit)
        return 1

    manifest_path.write_text(json.dumps({"platform": str(platform), "kit": str(kit), "sources": wanted}, indent=1) + "\n")

    by_folder = {}
    for name in files:
        by_folder.setdefault(name.split("/")[0], []).append(name)
    for folder, names in sorted(by_folder.items()):
        print(f"make_kit: {folder:8s} {len(names):3d} files")
    print(f"make_kit: wrote {kit}, no SLVT file, macro or cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
