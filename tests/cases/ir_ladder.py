import sys
from pathlib import Path

# one standard cell fed through a ladder of 1 ohm steps from M7 down to M1
# The cell takes 1 mA, so the good case drops 13 mV over 13 steps.
VOLTS = 0.7
AMPS = 0.001


def write(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    names = []
    for layer in range(7, 0, -1):
        names.append(f"Node_M{layer}_0_{1000 * (8 - layer)}")
        names.append(f"Node_M{layer}_500_{1000 * (8 - layer)}")
    lines = ["* ladder", "", "* Resistive network", "R0 BPinNode_M7_0_500 Node_M7_0_1000 R=1.000000e-03"]
    for index, (near, far) in enumerate(zip(names, names[1:]), 1):
        lines.append(f"R{index} {near} {far} R=1.000000e+00")
    lines.append(f"R{len(names)} {names[-1]} ITermNode_M1_600_7000 R=1.000000e-03")
    (folder / "VDD.sp").write_text("\n".join(lines) + "\n")

    drop = AMPS * (len(names) - 1)
    (folder / "VDD.voltage.csv").write_text(
        "Instance,Terminal,Layer,X location,Y location,Voltage\n"
        f"u_core.cell,VDD,M1,0.6000,7.0000,{VOLTS - drop:.6f}\n")

    (folder / "VDD.tcl").write_text(
        'set ::so::net "VDD"\n'
        f'set ::so::volts "{VOLTS}"\n'
        f'set ::so::watts [list "u_core.cell" "{AMPS * VOLTS}"]\n')


# each broken copy differs from the good case in one input
def write_broken(folder):
    folder = Path(folder)
    write(folder / "no_powers")
    settings = folder / "no_powers" / "VDD.tcl"
    settings.write_text("".join(line for line in settings.read_text().splitlines(True) if "watts" not in line))

    write(folder / "bad_resistor")
    deck = folder / "bad_resistor" / "VDD.sp"
    deck.write_text(deck.read_text().replace("R=1.000000e+00", "1 ohm", 1))

    write(folder / "no_voltages")
    (folder / "no_voltages" / "VDD.voltage.csv").unlink()

    write(folder / "lost_cell")
    voltages = folder / "lost_cell" / "VDD.voltage.csv"
    voltages.write_text(voltages.read_text().replace("0.6000,7.0000", "0.6000,9.0000"))

    write(folder / "no_feed")
    deck = folder / "no_feed" / "VDD.sp"
    deck.write_text(deck.read_text().replace("BPinNode_M7_0_500", "Node_M7_0_500"))
    return ["no_powers", "bad_resistor", "no_voltages", "lost_cell", "no_feed"]


if __name__ == "__main__":
    write(Path(sys.argv[1]) / "good")
    write_broken(sys.argv[1])
