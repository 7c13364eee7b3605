#!/usr/bin/env python3
import math
import os
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
NETLIST = PDK / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
CORNER_LIB = PDK / "libs.tech/ngspice/models/cornerMOSlv.lib"
OSDI = [PDK / "libs.tech/ngspice/osdi/psp103.osdi", PDK / "libs.tech/ngspice/osdi/psp103_nqs.osdi"]
WORK = ROOT / "build/decap_capacitance"
CELLS = ["sg13g2_decap_4", "sg13g2_decap_8"]
SUPPLY = 1.2
TEMPERATURE = 25
FREQUENCY = 1e6


def fail(message):
    sys.exit("decap_capacitance: " + message)


def read_subcircuit(lines, cell):
    for start, line in enumerate(lines):
        words = line.split()
        if len(words) > 1 and words[0].lower() == ".subckt" and words[1] == cell:
            for end in range(start + 1, len(lines)):
                if lines[end].split()[:1] and lines[end].split()[0].lower() == ".ends":
                    return words[2:], lines[start:end + 1]
            fail(f"{cell} has no .ends in {NETLIST}")
    fail(f"{cell} not found in {NETLIST}")


def build_deck(lines):
    deck = ["* decap capacitance", f".lib {CORNER_LIB} mos_tt", f".temp {TEMPERATURE}"]
    control = [".control", f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}"]
    for index, cell in enumerate(CELLS):
        pins, body = read_subcircuit(lines, cell)
        if sorted(pins) != ["VDD", "VSS"]:
            fail(f"{cell} has pins {' '.join(pins)}, expected VDD and VSS")
        nets = [f"supply{index}" if pin == "VDD" else "0" for pin in pins]
        deck += body
        deck.append(f"vsupply{index} supply{index} 0 dc {SUPPLY} ac 1")
        deck.append(f"xcell{index} {' '.join(nets)} {cell}")
        control.append(f"let capacitance{index} = -imag(i(vsupply{index})) / (2 * pi * {FREQUENCY:g})")
        control.append(f"echo RESULT {cell} $&capacitance{index}")
    return "\n".join(deck + control + ["quit", ".endc", ".end"]) + "\n"


def main():
    if shutil.which("ngspice") is None:
        fail("ngspice not found on PATH")
    for path in [NETLIST, CORNER_LIB] + OSDI:
        if not path.is_file():
            fail(f"missing kit file {path}")
    deck = build_deck(NETLIST.read_text().splitlines())

    WORK.mkdir(parents=True, exist_ok=True)
    folder = Path(tempfile.mkdtemp(dir=WORK))
    (folder / ".spiceinit").write_text("set num_threads=1\n" + "".join(f"osdi '{path}'\n" for path in OSDI))
    (folder / "deck.cir").write_text(deck)
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", "deck.cir"], cwd=folder, env=environment,
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        fail(f"ngspice timed out in {folder}")
    log = run.stdout + run.stderr
    (folder / "ngspice.log").write_text(log)
    if run.returncode != 0:
        fail(f"ngspice exited with {run.returncode}, log in {folder / 'ngspice.log'}")

    results = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "RESULT":
            results[words[1]] = words[2]
    capacitances = {}
    for cell in CELLS:
        if cell not in results:
            fail(f"no result for {cell}, log in {folder / 'ngspice.log'}")
        try:
            capacitances[cell] = float(results[cell])
        except ValueError:
            fail(f"unparsable result '{results[cell]}' for {cell}, log in {folder / 'ngspice.log'}")
        # a zero or negative value means the probe or the cell is wrong, so it is rejected rather than printed
        if not math.isfinite(capacitances[cell]) or capacitances[cell] <= 0:
            fail(f"bad result {results[cell]} for {cell}, log in {folder / 'ngspice.log'}")

    for cell in CELLS:
        print(f"{cell} {capacitances[cell] * 1e15:.2f} fF")
    shutil.rmtree(folder)


if __name__ == "__main__":
    main()
