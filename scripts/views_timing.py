import argparse
import json
import re
import sys
from pathlib import Path

TOP = "drm_demap"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
OUTPUTS = ("m_metric_tlast", "m_metric_tdata[63]", "status_idle", "s_cell_tready")
SECTIONS = ("model", "physical_func", "physical_clock_to_output", "physical_shift", "logical_func")

# The flat slacks of the physical netlist agreed with sign-off's within 2 fs in the final run, since both come from
# the same timer on the same extraction. 1 ps leaves room for rounding, and is a tenth of the 0.010 ns by which the
# slow corner's reference registers moved the port slacks at the fast corner.
TOLERANCE_NS = 0.001

# the flat slacks compared with sign-off's: (netlist, section, mode, side, corner)
COMPARED = ((f"{TOP}_physical.v", "physical_func", "func", "setup", "slow"),
            (f"{TOP}_physical.v", "physical_func", "func", "hold", "fast"),
            (f"{TOP}_physical.v", "physical_shift", "shift", "setup", "slow"),
            (f"{TOP}_physical.v", "physical_shift", "shift", "hold", "fast"),
            (f"{TOP}.v", "logical_func", "func", "setup", "slow"),
            (f"{TOP}.v", "logical_func", "func", "hold", "fast"))

# the sessions' sections by netlist
NETLIST_SECTIONS = {f"{TOP}_physical.v": ("physical_func", "physical_clock_to_output", "physical_shift"),
                    f"{TOP}.v": ("logical_func",)}
ANNOTATED_SECTIONS = ("physical_func", "physical_shift", "logical_func")

misses = []
lines = []


def miss(name, text):
    message = f"MISS {name}: {text}"
    if message not in misses:
        misses.append(message)
        print(message)


def line(text):
    lines.append(text)
    print(text)


def signed(value):
    return f"{value:+.6f} ns"


def views_files(views):
    names = [f"{TOP}.v", f"{TOP}_physical.v"]
    names += [f"{TOP}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    return [views / name for name in names]


def signoff_corner(signoff, mode, corner):
    found = sorted((signoff / "timing" / mode).glob(f"{corner}_*"))
    if len(found) != 1:
        miss(f"sign-off timing of {mode} at {corner}", f"{len(found)} folders under {signoff / 'timing' / mode}")
        return None
    return found[0]


def read_facts(path):
    return [text.split("\t") for text in path.read_text().splitlines()]


def port_clocks(facts, command):
    clocks = {}
    for fields in facts:
        if fields[:2] != ["sdc", command]:
            continue
        clock = next((field[len("clocks:"):] for field in fields if field.startswith("clocks:")), None)
        port = next((field[len("ports:"):] for field in fields if field.startswith("ports:")), None)
        if clock and port:
            clocks[port] = clock
    return clocks


def prepare(views, signoff, work):
    for path in views_files(views):
        if not path.is_file() or path.stat().st_size == 0:
            miss(path.name, "missing or empty")
    tables = {}
    for mode in MODES:
        for corner in CORNERS:
            folder = signoff_corner(signoff, mode, corner)
            if folder and not (folder / "sta.tsv").is_file():
                miss("sign-off", f"no {folder / 'sta.tsv'}")
            elif folder:
                tables[(mode, corner)] = folder / "sta.tsv"
    if misses:
        return

    # a top around the block for its model, with the block's own ports
    header = re.search(rf"^module {TOP}\s*\(([^;]*)\);(.*?)^\s*$", (views / f"{TOP}.v").read_text(), re.S | re.M)
    if not header:
        miss(f"{TOP}.v", "no module header")
        return
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = [text.strip() for text in header.group(2).strip().splitlines()]
    connections = ", ".join(f".{port}({port})" for port in ports)
    chip = [f"module chip ({', '.join(ports)});"] + [f"  {text}" for text in declarations]
    chip += [f"  {TOP} block ({connections});", "endmodule"]
    (work / "chip.v").write_text("\n".join(chip) + "\n")

    for corner in CORNERS:
        # the constraints that the corner's model was written from, without the inputs' driving cells
        sdc = (views / f"{TOP}_func_{corner}.sdc").read_text().splitlines()
        (work / f"model_{corner}.sdc").write_text("".join(f"{text}\n" for text in sdc
                                                          if not text.startswith("set_driving_cell ")))

        # the registers that the port delays count from, in the written SDC and in sign-off
        for mode in MODES:
            references = []
            for text in (views / f"{TOP}_{mode}_{corner}.sdc").read_text().splitlines():
                found = re.search(r"-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]", text)
                if found and (found.group(1), "views", found.group(2)) not in references:
                    references.append((found.group(1), "views", found.group(2)))
            for fields in read_facts(tables[(mode, corner)]):
                if fields[0] == "reference":
                    references.append((fields[1], "signoff", fields[2]))
            for clock in ("clk_core", "clk_fe"):
                for origin in ("views", "signoff"):
                    count = sum(1 for reference in references if reference[:2] == (clock, origin))
                    if count != 1:
                        miss(f"reference register of {clock} in {mode} at {corner}",
                             f"{count} in the {origin} constraints")
            (work / f"reference_pins_{mode}_{corner}").write_text(
                "".join(f"{clock} {origin} {{{pin}}}\n" for clock, origin, pin in references))


def masters(path):
    return set(re.findall(r"^ (\w+) \S+\s+\(", path.read_text(), re.M))


def foreign_nets(views, netlist, corner):
    # nets whose SPEF has nodes on cells of masters that the netlist lacks, such as antenna diodes
    present = masters(views / netlist)
    count = 0
    foreign = False
    with open(views / f"{TOP}_{corner}.spef") as spef:
        for text in spef:
            if text.startswith("*D_NET"):
                foreign = False
            elif text.startswith("*I ") and text.split("*D ")[-1].strip() not in present:
                foreign = True
            elif text.startswith("*END") and foreign:
                count += 1
    return count


def read_session(path, corner):
    sections = {}
    current = None
    if not path.is_file():
        miss(f"{corner} session", f"no log {path}")
        return None
    for text in path.read_text().splitlines():
        if text.startswith("section "):
            current = sections.setdefault(text.split()[1], {"figures": [], "warnings": [], "annotation": {}})
            continue
        if current is None:
            continue
        if text.startswith("figure "):
            current["figures"].append(text.split()[1:])
        elif text.startswith("Warning"):
            current["warnings"].append(text)
        elif text.startswith("Error"):
            miss(f"{corner} session", text)
        else:
            found = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.", text)
            if found:
                current["annotation"][found.group(2)] = int(found.group(1))
    for name in SECTIONS + ("end",):
        if name not in sections:
            miss(f"{corner} session", f"no section {name}; the session ended early")
    return sections


def number(text, name):
    try:
        return float(text)
    except (TypeError, ValueError):
        miss(name, f"unparsed value {text!r}")
        return None


def slack(sections, section, side, corner):
    name = f"{section} {side} at {corner}"
    found = [fields for fields in sections.get(section, {}).get("figures", []) if fields[0] == side]
    if len(found) != 1 or len(found[0]) != 4:
        miss(name, f"unparsed or missing figure {found}")
        return None, None
    return number(found[0][1], name), found[0][3]


def clock_to_output(sections, section, corner):
    arrivals = {}
    for fields in sections.get(section, {}).get("figures", []):
        if fields[0] == "clock_to_output" and len(fields) == 4:
            arrivals[(fields[1], fields[2])] = number(fields[3], f"{section} {fields[1]} {fields[2]} at {corner}")
    for port in OUTPUTS:
        for edge in ("rise", "fall"):
            if arrivals.get((port, edge)) is None:
                miss(f"{section} at {corner}", f"no arrival at {port} {edge}")
    return arrivals


def check_annotation(sections, corner):
    for netlist, names in NETLIST_SECTIONS.items():
        for section in names:
            found = sections.get(section)
            if found is None:
                continue
            if found["warnings"]:
                miss(f"{netlist} {section} at {corner}",
                     f"{len(found['warnings'])} timer warnings, the first: {found['warnings'][0]}")
            if section not in ANNOTATED_SECTIONS:
                continue
            partial = found["annotation"].get("partially unannotated")
            if partial is None:
                miss(f"{netlist} {section} at {corner}", "no parasitic annotation report")
            elif partial:
                miss(f"{netlist} {section} at {corner}", f"{partial} drivers partly annotated")


def report(views, signoff, logs):
    figures = json.loads((signoff / "report.json").read_text()).get("figures", {}) \
        if (signoff / "report.json").is_file() else None
    if figures is None:
        miss("sign-off", f"no {signoff / 'report.json'}")
    sessions = {corner: read_session(logs / f"views_timing_{corner}.log", corner) for corner in CORNERS}
    if misses or figures is None or None in sessions.values():
        return
    for corner, sections in sessions.items():
        check_annotation(sections, corner)

    # flat slacks of both netlists against sign-off's
    for netlist, section, mode, side, corner in COMPARED:
        name = f"flat {mode} {side} at {corner}" if section.startswith("physical") \
            else f"flat {netlist} {mode} {side} at {corner}"
        value, where = slack(sessions[corner], section, side, corner)
        folder = signoff_corner(signoff, mode, corner)
        key = f"{side}_slack_{mode}_{folder.name}_ns" if folder else None
        reference = figures.get(key)
        if reference is None:
            miss(name, f"sign-off's report has no figure {key}")
            continue
        if value is None:
            continue
        difference = value - reference
        line(f"{name}: {signed(value)} at {where}, sign-off {signed(reference)}, difference {difference:+.6f} ns")
        if abs(difference) > TOLERANCE_NS:
            miss(name, f"{signed(value)} differs from sign-off's {signed(reference)} by more than {TOLERANCE_NS} ns")

    # annotation of each netlist, and the SPEF's nodes on cells that the netlist lacks
    for corner in CORNERS:
        for netlist, section in ((f"{TOP}_physical.v", "physical_func"), (f"{TOP}.v", "logical_func")):
            annotation = sessions[corner].get(section, {}).get("annotation", {})
            if "partially unannotated" in annotation:
                line(f"{netlist} at {corner}: {annotation['partially unannotated']} drivers partly annotated, "
                     f"{annotation.get('unannotated')} unannotated, {len(sessions[corner][section]['warnings'])} "
                     f"timer warnings, {foreign_nets(views, netlist, corner)} nets with SPEF nodes on cells "
                     f"that it lacks")

    # each model's clock-to-output at 20 fF outside the block against the block's own
    for corner in CORNERS:
        model = clock_to_output(sessions[corner], "model", corner)
        block = clock_to_output(sessions[corner], "physical_clock_to_output", corner)
        for port in OUTPUTS:
            for edge in ("rise", "fall"):
                if model.get((port, edge)) is None or block.get((port, edge)) is None:
                    continue
                earlier = (block[(port, edge)] - model[(port, edge)]) * 1000
                line(f"clock-to-output {port} {edge} at {corner}: model {model[(port, edge)]:.6f} ns, "
                     f"block {block[(port, edge)]:.6f} ns, model earlier by {earlier:.1f} ps")

    # the written SDC's reference registers against sign-off's at each corner
    for mode in MODES:
        for corner in CORNERS:
            arrivals = {}
            for fields in sessions[corner].get(f"physical_{mode}", {}).get("figures", []):
                if fields[0] == "reference" and len(fields) == 5:
                    arrivals[(fields[1], fields[2])] = (number(fields[3], f"reference {fields[1]} {fields[2]}"),
                                                        fields[4])
            for clock in ("clk_core", "clk_fe"):
                name = f"reference register of {clock} in {mode} at {corner}"
                views_register, signoff_register = arrivals.get((clock, "views")), arrivals.get((clock, "signoff"))
                if views_register is None or signoff_register is None \
                        or None in (views_register[0], signoff_register[0]):
                    miss(name, "no clock arrival")
                    continue
                offset = views_register[0] - signoff_register[0]
                text = (f"the views' {views_register[1]} at {views_register[0]:.6f} ns, sign-off's "
                        f"{signoff_register[1]} at {signoff_register[0]:.6f} ns, the views' {abs(offset):.6f} ns "
                        f"{'earlier' if offset < 0 else 'later'}")
                line(f"{name}: {text}")
                if abs(offset) > TOLERANCE_NS:
                    miss(name, text)

    # the port slacks at the fast corner, which the reference registers move
    facts = read_facts(signoff_corner(signoff, "func", "fast") / "sta.tsv")
    inputs, outputs = port_clocks(facts, "set_input_delay"), port_clocks(facts, "set_output_delay")
    signoff_slacks = {
        "input_hold_clk_core": [float(fields[4]) for fields in facts if fields[:3] == ["slack", "min", "hold"]
                                and inputs.get(fields[6]) == "clk_core"],
        "output_setup_clk_core": [float(fields[4]) for fields in facts
                                  if fields[:3] == ["slack", "max", "output setup"]
                                  and outputs.get(fields[5]) == "clk_core"],
    }
    for name, side in (("input_hold_clk_core", "hold at the clk_core inputs"),
                       ("output_setup_clk_core", "setup at the clk_core outputs")):
        value, _ = slack(sessions["fast"], "physical_func", name, "fast")
        if not signoff_slacks[name]:
            miss(f"{side} at fast", "no slack in sign-off's report")
        elif value is not None:
            reference = min(signoff_slacks[name])
            line(f"{side} at fast: views {signed(value)}, sign-off {signed(reference)}")
            if abs(value - reference) > TOLERANCE_NS:
                miss(f"{side} at fast", f"{signed(value)} differs from sign-off's {signed(reference)} by more than "
                                        f"{TOLERANCE_NS} ns")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the hand-off views against sign-off and the models.")
    parser.add_argument("step", choices=("prepare", "report"))
    parser.add_argument("views", type=Path)
    parser.add_argument("signoff", type=Path, help="sign-off's report folder of the same run")
    parser.add_argument("work", type=Path)
    parser.add_argument("--logs", type=Path, help="the folder of the sessions' logs")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    if arguments.step == "prepare":
        prepare(arguments.views, arguments.signoff, arguments.work)
    else:
        report(arguments.views, arguments.signoff, arguments.logs)
        (arguments.work / "views_timing.rpt").write_text("".join(f"{text}\n" for text in lines + misses))
    if misses:
        print(f"views-timing: {len(misses)} misses")
        sys.exit(1)
    if arguments.step == "report":
        print(f"views-timing: {len(lines)} figures, flat slacks within {TOLERANCE_NS} ns of sign-off's")


if __name__ == "__main__":
    main()
