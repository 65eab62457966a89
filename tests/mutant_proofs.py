#!/usr/bin/env python3
# proves on its own unit that a surviving mutant of the sign-off draw changes none of the unit's outputs. A miter
# joins the unit and a copy with the mutant from a start of zeros, with free inputs at the unit's ports, and ABC's
# dprove must find its output constant. Where the mutant changes only queue entries beyond the queue's count, the
# mutant's entries run beside the unit's own under the same control, and k-induction must show that they agree
# below the count. Each kind has a control that changes an output, which its proof must find, and so has the
# proof under assumptions
import argparse
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


@dataclass
class Proof:
    name: str
    unit: str
    about: str
    mutant: list
    environment: str = ""
    shadow: str = ""
    expect: str = "equal"
    # changes made to both sides of the miter before the mutant's
    base: list = ()


# the environment of the re-encoder: frame_ctrl starts it only after the stream before has ended, which waits for
# the re-encoder to be inactive, and m_metric_tvalid stays low from a reset until the stream and the re-encoder
# start together
REENCODER_ENVIRONMENT = """
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  started_idle: assume property (@(posedge clk) !start || !active);
  open_after_start: assume property (@(posedge clk) started || !stream_open);
"""

# survivor 33 of the base revision's draw: copy_mode without its reset, loaded at every start as before
COPY_MODE_UNRESET = [
    ("      copy_mode <= 1'b0;\n", ""),
    ("        copy_mode <= copy;\n", ""),
    ("  // part b's code bit indices",
     "  always_ff @(posedge clk) begin\n    if (start) begin\n"
     "      copy_mode <= copy;\n    end\n  end\n\n"
     "  // part b's code bit indices"),
]

# every read of copy_mode through copy_mode_read, which is 0 outside prepare, launch and generating. The rtl reads
# copy_mode only under generating, so the gated unit keeps the unit's outputs (33a, and 33b for the mutant). With
# the reads gated, the two copy_mode registers need agree only while that window is open, and it opens only at a
# start, which loads both (33)
COPY_MODE_READS = [
    "      set_push <= advance && !copy_mode;\n",
    "    if (advance && !copy_mode) begin\n",
    "  assign last_half = !copy_mode || ",
    "  assign offer = generating && (copy_mode || queue_room);\n",
    "    end else if (copy_mode && offer_load) begin\n",
    "        assign hit = copy_mode ? set_hit[half] : set_hit[0];\n",
    "        assign index = copy_mode ? set_index[half] : set_index[0];\n",
    "        assign hit = !copy_mode && set_hit[k];\n",
]


def copy_mode_gated(window):
    return [("  logic                  enter_b;\n",
             "  logic                  enter_b;\n  logic                  copy_mode_read;\n\n"
             f"  assign copy_mode_read = ({window}) && copy_mode;\n")] + \
        [(read, read.replace("copy_mode", "copy_mode_read")) for read in COPY_MODE_READS]


COPY_MODE_GATED = copy_mode_gated("prepare || launch || generating")

PROOFS = [
    Proof(
        name="19",
        unit="bit_perm",
        about="rtl/bit_perm.sv:97: first_part_b is never reset",
        mutant=[
            ("      first_part_b <= 1'b0;\n", ""),
            ("        first_part_b <= interleaver != 2'd0 && cells_a == 13'd0;\n", ""),
            ("  // part b's code bit indices",
             "  always_ff @(posedge clk) begin\n    if (start) begin\n"
             "      first_part_b <= interleaver != 2'd0 && cells_a == 13'd0;\n    end\n  end\n\n"
             "  // part b's code bit indices"),
        ]),
    # a survivor of the base revision's draw; bit_perm is the same in both revisions. Three miters chain the
    # unit to the mutant: the unit equals the unit with gated reads (33a), the mutant equals the mutant with
    # gated reads (33b), and the two gated units are equal (33)
    Proof(
        name="33a",
        unit="bit_perm",
        about="rtl/bit_perm.sv: every read of copy_mode gated by prepare, launch and generating",
        mutant=COPY_MODE_GATED),
    Proof(
        name="33b",
        unit="bit_perm",
        about="the same gating in the mutant 33 (copy_mode never reset)",
        base=COPY_MODE_UNRESET,
        mutant=COPY_MODE_GATED),
    Proof(
        name="33",
        unit="bit_perm",
        about="rtl/bit_perm.sv: copy_mode is never reset (survivor 33 of the base revision's draw), "
              "with both sides' reads gated",
        base=COPY_MODE_GATED,
        mutant=COPY_MODE_UNRESET),
    Proof(
        name="33g",
        unit="bit_perm",
        about="every read of copy_mode gated by prepare and launch alone, which drops the reads while generating",
        mutant=copy_mode_gated("prepare || launch"),
        expect="differs"),
    Proof(
        name="26",
        unit="reencoder",
        about="rtl/reencoder.sv:286: start stuck at 0 as the condition of the start branch, for plan_valid",
        mutant=[("plan_valid <= 1'b0;\n    end else begin", "plan_valid <= step || tail_go;\n    end else begin")],
        environment=REENCODER_ENVIRONMENT),
    Proof(
        name="26t",
        unit="reencoder",
        about="plan_valid without the tail steps, under the same assumptions",
        mutant=[("      plan_valid <= step || tail_go;\n", "      plan_valid <= step;\n")],
        environment=REENCODER_ENVIRONMENT,
        expect="differs"),
    # the index entries reach the outputs only through entry 0, which sets the same-word hold while the queue is
    # paired and port b's word and mask, which the bank's port registers pass to the macro under the write
    # enable; so entries that agree below the count give the same outputs wherever they are used, and the
    # control runs as in the unit; the overflow check on the index count stands as an assumption
    Proof(
        name="96",
        unit="pos_xbar",
        about="rtl/pos_xbar.sv:588: constant 1 of INDEX_ARRIVAL_BITS'(r) < index_arrivals inverted, "
              "at g_queue[4].g_index_entry[2]",
        mutant=[("INDEX_ARRIVAL_BITS'(r) < index_arrivals",
                 "INDEX_ARRIVAL_BITS'(bank == 4 && entry == 2 && r == 1 ? 0 : r) < index_arrivals")],
        shadow="index_entry"),
    Proof(
        name="96e0",
        unit="pos_xbar",
        about="the same constant inverted at entry 0 for r = 0, which loses the first arrival into an empty queue",
        mutant=[("INDEX_ARRIVAL_BITS'(r) < index_arrivals",
                 "INDEX_ARRIVAL_BITS'(bank == 4 && entry == 0 && r == 0 ? 1 : r) < index_arrivals")],
        shadow="index_entry",
        expect="differs"),
    Proof(
        name="18",
        unit="bit_perm",
        about="rtl/bit_perm.sv:576: address_hit loaded with 1, which the bench catches",
        mutant=[("          address_hit[b][k] <= hit;", "          address_hit[b][k] <= 1'b1;")],
        expect="differs"),
]

# the miter goes to ABC as an AIGER with every flip-flop starting at zero and the assumptions as constraints
YOSYS_SCRIPT = """\
read_slang level_pkg.sv gold_{unit}.sv --top {unit} -G LANES={lanes}
prep -top {unit}
memory_map
opt_clean
setundef -zero -undriven
rename -top gold
design -stash gold
read_slang --ignore-assertions level_pkg.sv gate_{unit}.sv --top {unit} -G LANES={lanes}
prep -top {unit}
memory_map
opt_clean
setundef -zero -undriven
rename -top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
async2sync
chformal -lower
opt_clean
techmap
opt -fast -nodffe -nosdff
dffunmap
setundef -zero -undriven
aigmap
setundef -init -zero
write_aiger -zinit miter.aig
"""

ABC_SCRIPT = "read_aiger miter.aig; print_stats; fold; &get; &lcorr; &scl; &scorr; &put; print_stats; " \
             "dprove -r -m -j -F 2 -V 0 -A 8 -E 500"


# the unit's own assertions, which the proofs leave out except where one stands as an assumption
ASSERTION = re.compile(r"^ *\w+ *: *assert property \(.*?\);\n", re.M | re.S)


# the unit's index entries beside the mutant's, under the unit's control; sby proves that they agree below the
# count, with the unit's overflow check on that count as an assumption
SHADOW_START = "    for (genvar entry = 0; entry < INDEX_SLOTS; entry++) begin : g_index_entry\n"
SHADOW_END = "    // a bank has room"

SHADOW_CHECK = """\
    logic [9:0] mutant_entry [INDEX_SLOTS];

{copy}\
    for (genvar entry = 0; entry < INDEX_SLOTS; entry++) begin : g_agree
      logic [9:0] mutant_value;
      logic [9:0] index_value;

      assign mutant_value = mutant_entry[entry];
      assign index_value = index_entry[entry];

      mutant_agrees: assert property (@(posedge clk)
        !(INDEX_COUNT_BITS'(entry) < index_count) || mutant_value == index_value);
    end

"""

SBY_SCRIPT = """\
[options]
mode {mode}
depth {depth}

[engines]
smtbmc yices

[script]
read_slang level_pkg.sv {unit}.sv --top {unit} -G LANES={lanes}
prep -top {unit}
setundef -init -zero

[files]
level_pkg.sv
{unit}.sv
"""


class ProofError(Exception):
    pass


def edit(text, changes, where):
    for old, new in changes:
        if text.count(old) != 1:
            raise ProofError(f"{where}: '{old.strip()}' is not found exactly once")
        text = text.replace(old, new)
    return text


def run(command, log, timeout, cwd):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except FileNotFoundError:
            raise ProofError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def prove_shadow(proof, folder, source, lanes, timeout):
    if source.count(SHADOW_START) != 1 or source.count(SHADOW_END) != 1:
        raise ProofError(f"rtl/{proof.unit}.sv has no single block g_index_entry before '{SHADOW_END}'")
    overflow = re.search(r"^ *no_index_overflow: assert property \(.*?\);\n", source, re.M | re.S)
    if not overflow:
        raise ProofError(f"rtl/{proof.unit}.sv has no check no_index_overflow")
    start = source.index(SHADOW_START)
    end = source.index(SHADOW_END)
    copy = source[start:end].replace("g_index_entry", "g_mutant_entry").replace(proof.shadow, "mutant_entry")
    copy = edit(copy, proof.mutant, f"the mutant {proof.name}")
    assumption = overflow[0].replace("assert property", "assume property")
    checked = ASSERTION.sub("", source[:end]) + SHADOW_CHECK.format(copy=copy) + assumption + "\n" \
        + ASSERTION.sub("", source[end:])
    (folder / f"{proof.unit}.sv").write_text(checked)
    # a control is searched for its difference from a start of zeros, and the proof is 2-inductive
    mode, depth = ("bmc", 4) if proof.expect == "differs" else ("prove", 2)
    (folder / "proof.sby").write_text(SBY_SCRIPT.format(unit=proof.unit, lanes=lanes, mode=mode, depth=depth))

    status = run(["sby", "-f", "proof.sby"], folder / "sby.log", timeout, folder)
    text = (folder / "sby.log").read_text(errors="replace")
    if status is None:
        return "undecided", f"ran past {timeout} s"
    if status == 0 and "DONE (PASS" in text:
        return "equal", ""
    step = re.search(r"failed assertion .* step (\d+)", text)
    if "DONE (FAIL" in text:
        return "differs", f"the entries differ below the count in step {step[1]}" if step else "the entries differ"
    return "undecided", f"sby gave no verdict (log {folder / 'sby.log'})"


def prove(proof, work, lanes, timeout):
    folder = work / proof.name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    shutil.copy(ROOT / "rtl/level_pkg.sv", folder / "level_pkg.sv")
    source = (ROOT / f"rtl/{proof.unit}.sv").read_text()
    if proof.shadow:
        return prove_shadow(proof, folder, source, lanes, timeout)
    gold = edit(ASSERTION.sub("", source), proof.base, f"the base of {proof.name}")
    gate = edit(gold, proof.mutant, f"the mutant {proof.name}")
    if proof.environment:
        if not gold.rstrip().endswith("endmodule"):
            raise ProofError(f"rtl/{proof.unit}.sv does not end with endmodule")
        gold = gold.rstrip()[:-len("endmodule")] + proof.environment + "\nendmodule\n"
    (folder / f"gold_{proof.unit}.sv").write_text(gold)
    (folder / f"gate_{proof.unit}.sv").write_text(gate)

    (folder / "proof.ys").write_text(YOSYS_SCRIPT.format(unit=proof.unit, lanes=lanes))
    status = run(["yosys", "-q", "-l", "yosys.log", "proof.ys"], folder / "yosys.out", timeout, folder)
    if status != 0 or not (folder / "miter.aig").exists():
        raise ProofError(f"yosys failed on the miter of {proof.name} (log {folder / 'yosys.log'})")

    status = run(["yosys-abc", "-c", ABC_SCRIPT], folder / "abc.log", timeout, folder)
    text = (folder / "abc.log").read_text(errors="replace")
    if status is None:
        return "undecided", f"ran past {timeout} s"
    if re.search(r"Networks are equivalent", text):
        return "equal", ""
    frame = re.search(r"asserted in frame (\d+)", text)
    if re.search(r"Networks are not equivalent", text, re.I) or frame:
        return "differs", f"an output differs in frame {frame[1]}" if frame else "an output differs"
    return "undecided", "dprove gave no verdict"


def main():
    parser = argparse.ArgumentParser(description="Proofs that surviving mutants change none of their unit's outputs.")
    parser.add_argument("--work", default=str(ROOT / "build/mutant_proofs"), help="folder for the miters and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    arguments = parser.parse_args()

    # the proofs run at the built lane count, the package's value when DRM_DEMAP_LANES is not defined
    lanes = re.search(r"localparam int LANES = (?:`ifdef DRM_DEMAP_LANES `DRM_DEMAP_LANES `else )?(\d+)",
                      (ROOT / "rtl/drm_demap_pkg.sv").read_text())
    if not lanes:
        raise ProofError("rtl/drm_demap_pkg.sv sets no LANES")
    work = Path(arguments.work).resolve()
    selected = [proof for proof in PROOFS if not arguments.names or proof.name in arguments.names]
    if not selected:
        raise ProofError(f"no proof named {' '.join(arguments.names)}")

    failed = 0
    for proof in selected:
        start = time.monotonic()
        verdict, detail = prove(proof, work, lanes[1], arguments.timeout)
        elapsed = time.monotonic() - start
        held = verdict == proof.expect
        failed += not held
        label = {"equal": "changes no output", "differs": "changes an output", "undecided": "undecided"}[verdict]
        print(f"{'PASS' if held else 'FAIL'} mutant {proof.name} {label}{', ' + detail if detail else ''} "
              f"({elapsed:.0f} s; expected: {'no change' if proof.expect == 'equal' else 'a change'}): {proof.about}")
    print(f"mutant-proofs: {len(selected) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ProofError as error:
        print(f"mutant-proofs: {error}", file=sys.stderr)
        sys.exit(1)
