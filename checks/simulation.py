import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
LEVELS = ("rx_core", "sindhu_tdoa")


class CheckError(Exception):
    pass


# FOLDERS
# --partition and --chip name the build folders of the two levels, and
# --out takes every file the check writes, so that a run on another
# database of either level leaves these outputs alone.
def in_project(path):
    return ROOT / path


def folder_arguments(parser):
    parser.add_argument("--partition", type=in_project, default=ROOT / "build" / "rx_core",
                        help="the partition's build folder")
    parser.add_argument("--chip", type=in_project, default=ROOT / "build" / "sindhu_tdoa",
                        help="the chip's build folder")
    parser.add_argument("--out", type=in_project, default=BUILD, help="folder for what the check writes")


def level_folders(arguments):
    folders = {"rx_core": arguments.partition, "sindhu_tdoa": arguments.chip}
    for level, folder in folders.items():
        if not folder.is_dir():
            raise CheckError(f"the {level} build folder {folder} is missing")
    return folders


def kit_folder():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    folder = Path(root) / "ihp-sg13g2" / "libs.ref"
    if not folder.is_dir():
        raise CheckError(f"{folder} is missing")
    return folder


# STANDARD-CELL LIBERTY
# The kit's own Liberty unless a folder is named. Each check that times
# with it prints the file and its revision.
def stdcell_folder(named):
    if named:
        folder = Path(named)
    else:
        folder = kit_folder() / "sg13g2_stdcell" / "lib"
    if not folder.is_dir():
        raise CheckError(f"the standard-cell Liberty folder {folder} is missing")
    return folder


def liberty_revision(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with path.open(errors="replace") as file:
        for line in file:
            found = re.match(r'\s*revision\s*:\s*"?(?:\$Revision:)?\s*([^"$;]*?)\s*\$?"?\s*;', line)
            if found and found.group(1):
                return found.group(1)
            if re.match(r"\s*cell\s*\(", line):
                break
    raise CheckError(f"{path} states no revision")


def liberty_line(path):
    return f"standard-cell Liberty {path}, revision {liberty_revision(path)}"


# KIT MODELS
# Zero-delay simulation of IHP's flop models loses bits wherever a clock
# passes more cells than the data (clock tree, clock mux, clock gate). Each
# flop and latch output therefore gets 100 ps in a copy of the model file.
# With SDF the copy is left alone and the annotated delays take over.
def kit_models(out, q_delay=True, random_sram=True):
    kit = kit_folder()
    out.mkdir(parents=True, exist_ok=True)
    cells = kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
    models = cells
    if q_delay:
        models = out / "sg13g2_stdcell_q_delay.v"
        text = cells.read_text()
        module = None
        lines = []
        delayed = 0
        for line in text.splitlines():
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
            sequential = module and re.match(r"sg13g2_(s?df|dl[lh])", module)
            if sequential and re.match(r"\s*(buf|not)\s*\(\s*Q(_N)?\s*,", line):
                line = re.sub(r"^(\s*)(buf|not)\s*\(", r"\1\2 #0.1 (", line)
                delayed += 1
            lines.append(line)
        if delayed < 20:
            raise CheckError(f"only {delayed} flop outputs found in {cells}")
        models.write_text("\n".join(lines) + "\n")
    sram = kit / "sg13g2_sram" / "verilog"
    files = [kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", models,
             kit / "sg13g2_io" / "verilog" / "sg13g2_io.v",
             sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
             sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    if random_sram:
        files[-2] = random_start(files[-2], "memory", out)
        files[-1] = random_start(files[-1], "mem_arr", out)
    for path in files:
        if not path.exists():
            raise CheckError(f"{path} is missing")
    return files


# SRAM contents start random, as in silicon. The RTL masks a read of an
# unwritten word with a mux, but gate-level pessimism passes its X on.
def random_start(model, array, out):
    if not model.exists():
        raise CheckError(f"{model} is missing")
    text = model.read_text()
    declaration = re.search(r"^\s*reg\s*\[P_DATA_WIDTH-1:0\]\s*" + array + r"\s*\[[^]]*\];.*$", text, re.MULTILINE)
    if not declaration:
        raise CheckError(f"no array {array} in {model}")
    fill = (f"\ninitial begin : random_start\n"
            f"  integer i;\n"
            f"  for (i = 0; i < $size({array}); i = i + 1) {array}[i] = {{$random, $random}};\n"
            f"end\n")
    copy = out / model.name
    copy.write_text(text[:declaration.end()] + fill + text[declaration.end():])
    return copy


# RTL
# Icarus does not read 'inside', so a copy of each file has it written out
# as comparisons. A change maps a file name to (old text, new text) for the
# deliberately broken inputs.
def rtl_copy(out, change=None):
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.sv"):
        old.unlink()
    files = []
    changed = False
    for folder in ("lib", "rx", "top"):
        for path in sorted((ROOT / "rtl" / folder).glob("*.sv")):
            text = path.read_text()
            text = re.sub(r"(\w+)\s+inside\s*\{([^}]*)\}", expand_inside, text)
            if change and path.name == change[0]:
                if change[1] not in text:
                    raise CheckError(f"'{change[1]}' is not in {path}")
                text = text.replace(change[1], change[2], 1)
                changed = True
            copy = out / path.name
            copy.write_text(text)
            files.append(copy)
    if change and not changed:
        raise CheckError(f"no RTL file {change[0]}")
    return files


def expand_inside(match):
    items = [item.strip() for item in match.group(2).split(",")]
    return "(" + " || ".join(f"{match.group(1)} == {item}" for item in items) + ")"


# NETLISTS
# A stage is a file name without its extension: final, 1_synth, 5_place.
# Where a level has only the database of a stage, its netlist is written
# from the database into the output folder. The final stage is the
# exception: its final.v is the netlist that sign-off judged, so a folder
# without one fails rather than have a netlist of final.odb stand in.
def netlists(stage, folders, out):
    files = []
    for level in LEVELS:
        netlist = folders[level] / f"{stage}.v"
        database = folders[level] / f"{stage}.odb"
        if not netlist.exists() and database.exists() and stage != "final":
            netlist = out / "netlists" / level / f"{stage}.v"
            if not netlist.exists() or netlist.stat().st_mtime < database.stat().st_mtime:
                write_netlist(database, netlist)
        if not netlist.exists():
            raise CheckError(f"no netlist of {level} at stage {stage} ({netlist})")
        files.append(netlist)
    return files


# Cells with a layout and no function (bond pads, fill) get empty models.
# Any other cell that no model defines stops the compile, as it should.
PHYSICAL = re.compile(r"^(bondpad_\w+|sg13g2_(fill|decap)\w*|sg13g2_Corner|sg13g2_Filler\d+)$")


def physical_stubs(netlist_files, model_files, out):
    defined = set()
    for path in [*model_files, *netlist_files]:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    ports = {}
    for path in netlist_files:
        for cell, pins in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);",
                                     Path(path).read_text(), re.MULTILINE):
            if cell in defined or not PHYSICAL.match(cell):
                continue
            ports.setdefault(cell, set()).update(re.findall(r"\.(\w+)\(", pins))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"module {cell} ({', '.join(sorted(pins))});\n"
                           + "".join(f"  inout {pin};\n" for pin in sorted(pins)) + "endmodule\n"
                           for cell, pins in sorted(ports.items())))
    return out


def netlist_sources(stage, folders, out, models, folder):
    files = netlists(stage, folders, out)
    return [*files, physical_stubs(files, models, folder / "physical_cells.v")]


def write_netlist(database, netlist):
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
        netlist.with_suffix(".log"), 600)


# ICARUS
# These two notices only widen a sensitivity list or drop a conditional
# path delay of the kit's models. Any other 'sorry' fails the check.
HARMLESS = ("ifnone with an edge-sensitive path",
            "constant selects in always_* processes")


def compile_icarus(files, top, out, log, defines=(), specify=False):
    command = ["iverilog", "-g2012", "-o", str(out), "-s", top]
    if specify:
        command.append("-gspecify")
    command += [f"-D{define}" for define in defines]
    command += [str(path) for path in files]
    text = run(command, log, 900)
    for line in text.splitlines():
        if "sorry" in line and not any(notice in line for notice in HARMLESS):
            raise CheckError(f"Icarus cannot read the design: {line}")
    if not out.exists():
        raise CheckError(f"Icarus wrote no {out}")


def run_icarus(compiled, plusargs, log, seconds):
    return run(["vvp", "-n", str(compiled), *plusargs], log, seconds)


def run(command, log, seconds, environment=None):
    log.parent.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=seconds, env=environment)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        log.write_text(output)
        raise CheckError(f"{command[0]} ran past its time-out of {seconds} s (log {log})")
    log.write_text(result.stdout)
    if result.returncode != 0:
        raise CheckError(f"{command[0]} stopped with code {result.returncode} (log {log})")
    print(f"{Path(command[0]).name}: {time.monotonic() - began:.0f} s, log {log}")
    return result.stdout


def main(check, body):
    try:
        passed = body()
    except CheckError as error:
        print(f"CHECK {check} FAIL: {error}")
        return 1
    print(f"CHECK {check} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit("checks/simulation.py is imported by the simulation checks")
