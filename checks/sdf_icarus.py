"""Netlist and SDF copies that Icarus can annotate in full.

Icarus's SDF reader has two limits that the flat SDF of the chip meets
(runs/r44):

- It splits an instance name at every dot, escaped or not, so the 16,830
  chip-top cells whose escaped names hold the flattened hierarchy
  (``\\u_host.u_tracker.x``) are not found ("Cannot find u_host in scope").
- It stops reading the whole file at the first IOPATH whose port has a bit
  index (the SRAMs' ``A_DOUT[0]``): "Syntax error in CELL", then "Invalid
  DELAYFILE format", and every cell after it keeps the model's zero delay.
- It takes the typical value of each triple, and OpenSTA writes the slow
  session's delays as (min::max) with the typical value empty. Icarus then
  applies no delay at all, and says so only for the header's triples
  ("Chosen value not defined"): a two-cell test gave the buffer and flop
  their outputs at the inputs' edges. The copy writes each triple as
  (max:max:max), the slow session's late delay.
- It stops the same way at a COND whose terms are joined by a single
  ``&`` ("Invalid/malformed COND"), which the SDF of the flow platform's
  Liberty (revision 0.1.3) gives the mux2 cells; the kit's 0.1.4 gives
  ``&&``. The copy writes ``&&``, the same for one-bit terms.

The copies replace each dot inside an escaped identifier by ``__`` in the
netlists and in the SDF's instance names, consistently, and leave out the
SDF's SRAM cells, which then run on their models' own delays. Wire delays
(INTERCONNECT) are left out of the copy: Icarus places them only with
-ginterconnect, and without it spent most of a phase's time failing to.

annotation_faults() reads a vvp log for the messages that say that cells
were not annotated, and the caller fails on any.
"""
import re
from pathlib import Path

ESCAPED = re.compile(r"\\(\S+)")
SRAM = re.compile(r'^RM_IHPSG13_\w+$')
SEPARATOR = "__"
TRIPLE = re.compile(r"\((-?[0-9.]+)::(-?[0-9.]+)\)")


def plain_name(escaped_body):
    return escaped_body.replace(".", SEPARATOR)


def netlist_copy(source, out):
    """Copies a netlist with the dots of its escaped identifiers replaced.
    Returns the copy and the number of names changed."""
    text = Path(source).read_text()
    changed = set()

    def rename(match):
        body = match.group(1)
        if "." not in body:
            return match.group(0)
        changed.add(body)
        return "\\" + plain_name(body)
    renamed = ESCAPED.sub(rename, text)
    before = {match.group(1) for match in ESCAPED.finditer(text)}
    after = {match.group(1) for match in ESCAPED.finditer(renamed)}
    if len(after) != len(before):
        raise ValueError(f"{source}: renaming escaped names made {len(before) - len(after)} of them equal")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(renamed)
    return out, len(changed)


def sdf_copy(source, out, broken=False):
    """Copies an SDF with its instance names renamed as netlist_copy does,
    without its SRAM cells and without its INTERCONNECT entries, which
    Icarus would not place. With broken, the first cell kept gets an
    instance name that no netlist holds. Returns the copy and counts."""
    lines = Path(source).read_text().splitlines(keepends=True)
    kept = []
    cells = renamed = dropped = wires = conditions = 0
    i = 0
    while i < len(lines):
        line = lines[i]
        if line.strip() == "(CELL":
            # A cell block runs to the line that closes it at its indent
            indent = line[:len(line) - len(line.lstrip())]
            j = i + 1
            while j < len(lines) and lines[j].rstrip() != indent + ")":
                j += 1
            if j == len(lines):
                raise ValueError(f"{source}:{i + 1}: CELL block without its end")
            block = lines[i:j + 1]
            kind = re.search(r'\(CELLTYPE "([^"]+)"\)', "".join(block[:3]))
            if not kind:
                raise ValueError(f"{source}:{i + 1}: CELL block without CELLTYPE")
            if SRAM.match(kind.group(1)):
                cells += 1
                dropped += 1
            else:
                for k, text in enumerate(block[:4]):
                    found = re.match(r"^(\s*\(INSTANCE )(.*)\)\s*$", text)
                    if found and "\\." in found.group(2):
                        block[k] = found.group(1) + found.group(2).replace("\\.", SEPARATOR) + ")\n"
                        renamed += 1
                filtered = [text for text in block if not text.lstrip().startswith("(INTERCONNECT ")]
                for k, text in enumerate(filtered):
                    if text.lstrip().startswith("(COND ") and " & " in text:
                        filtered[k] = text.replace(" & ", " && ")
                        conditions += 1
                wires += len(block) - len(filtered)
                # A block that held only wires is left out whole, since
                # Icarus reads an empty ABSOLUTE as a syntax error
                frame = ("(CELL", "(CELLTYPE", "(INSTANCE", "(DELAY", "(ABSOLUTE", ")")
                if any(not text.strip().startswith(frame) for text in filtered):
                    cells += 1
                    if broken:
                        filtered = [re.sub(r"^(\s*\(INSTANCE )", r"\1no_such_cell_", text) for text in filtered]
                        broken = False
                    kept.extend(filtered)
            i = j + 1
            continue
        kept.append(line)
        i += 1
    text = "".join(kept)
    text, triples = TRIPLE.subn(lambda found: f"({found.group(2)}:{found.group(2)}:{found.group(2)})", text)
    if not cells:
        raise ValueError(f"{source}: no CELL block")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return out, {"cells": cells, "renamed": renamed, "sram_left_out": dropped, "wires_left_out": wires, "triples": triples,
                 "conditions_rewritten": conditions}


# Messages that say a cell kept no delay, or that the reader stopped
FAULTS = ("Cannot find", "Syntax error", "Invalid", "malformed", "Unable to")


def annotation_faults(log_text):
    """The lines of a vvp log that report cells left without their SDF delays."""
    return [line for line in log_text.splitlines() if "SDF" in line and any(fault in line for fault in FAULTS)]
