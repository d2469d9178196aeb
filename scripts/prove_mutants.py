#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FORMAL = os.path.join(ROOT, "scripts", "formal")
RTL = os.path.join(ROOT, "rtl")

RTL_FILES = [
    "trc_schedule_pkg.sv", "trc_arith_pkg.sv", "trc_sync.sv", "trc_reset_sync.sv", "trc_clock_gate.sv",
    "trc_sram_256x32.sv", "trc_sram_256x64.sv", "trc_sram_64x256.sv", "trc_mac_lane.sv", "trc_mac_array.sv",
    "trc_passthru.sv", "trc_ingest.sv", "trc_sched.sv", "trc_track_store.sv", "trc_scale.sv", "trc_recip.sv",
    "trc_row_store.sv", "trc_prop.sv", "trc_rans_coder.sv", "trc_packer.sv", "trc_rans.sv", "trc_apb_if.sv",
    "trc_regfile.sv", "schorl_trc.sv",
]
RANS_FILES = ["trc_clock_gate.sv", "trc_sram_256x32.sv", "trc_sram_64x256.sv", "trc_rans_coder.sv",
              "trc_packer.sv", "trc_rans.sv"]
RECIP_FILES = ["trc_schedule_pkg.sv", "trc_arith_pkg.sv", "trc_scale.sv", "trc_recip.sv"]
CELLS = ["icg_model.v", "sram_boxes.v"]
SLANG = "read_slang --ignore-timing --unroll-limit 100000"


class ProofError(Exception):
    pass


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        raise ProofError(f"{where}: expected one '{old.strip()}', found {text.count(old)}")
    return text.replace(old, new)


# MUTATED COPIES
# Only the copy of the unit changes; the RTL in rtl/ is read as it is.
def write_scale_mutant(out, copy):
    with open(os.path.join(RTL, "trc_scale.sv")) as handle:
        scale = handle.read()
    scale = replace_once(scale, "module trc_scale (", "module trc_scale_mutant (", "trc_scale.sv")
    scale = replace_once(scale, "distance_q[g] <= 6'(shift + 6'sd15);",
                         f"distance_q[g] <= 6'((g == {copy} ? shift ^ 6'sd16 : shift) + 6'sd15);", "trc_scale.sv")
    with open(os.path.join(RTL, "trc_recip.sv")) as handle:
        recip = handle.read()
    recip = replace_once(recip, "module trc_recip\n", "module trc_recip_mutant\n", "trc_recip.sv")
    recip = replace_once(recip, "  trc_scale u_scale_second (", "  trc_scale_mutant u_scale_second (", "trc_recip.sv")
    with open(os.path.join(out, "trc_scale_mutant.sv"), "w") as handle:
        handle.write(scale)
    with open(os.path.join(out, "trc_recip_mutant.sv"), "w") as handle:
        handle.write(recip)


# SBY FILES
def sby_text(tasks, options, script, files):
    lines = ["[tasks]"] + tasks + ["", "[options]"] + options + ["", "[engines]", "smtbmc yices", "", "[script]"]
    lines += script + ["", "[files]"] + files + [""]
    return "\n".join(lines)


def header_state_sby(out):
    rtl = " ".join(RANS_FILES)
    script = [
        "read_verilog -sv icg_model.v",
        "read_verilog -sv sram_boxes.v",
        f"zeros: {SLANG} --top trc_rans {rtl} header_state.sv",
        f"reset: {SLANG} -DAFTER_RESET --top trc_rans {rtl} header_state.sv",
        f"cover: {SLANG} -DCOVER --top trc_rans {rtl} header_state.sv",
        "read_verilog -formal header_state_top.v",
        "hierarchy -top header_state_check",
        "setattr -unset keep",
        "setattr -mod -unset keep_hierarchy",
        "proc",
        "flatten",
        "cutpoint -blackbox",
        "opt_clean",
        "zeros: setundef -undriven -init -zero",
        "cover: setundef -undriven -init -zero",
    ]
    files = [os.path.join(FORMAL, name) for name in CELLS + ["header_state.sv", "header_state_top.v"]]
    files += [os.path.join(RTL, name) for name in RANS_FILES]
    options = ["zeros: mode prove", "reset: mode prove", "cover: mode cover", "zeros: depth 24", "reset: depth 24",
               "cover: depth 60", "multiclock on"]
    return sby_text(["zeros", "reset", "cover"], options, script, files)


def scale_distance_sby(out):
    rtl = " ".join(RECIP_FILES)
    script = [
        f"{SLANG} --top scale_distance_check {rtl} trc_scale_mutant.sv trc_recip_mutant.sv scale_distance.sv",
        "hierarchy -top scale_distance_check",
        "setattr -unset keep",
        "setattr -mod -unset keep_hierarchy",
        "proc",
        "flatten",
        "opt_clean",
    ]
    files = [os.path.join(RTL, name) for name in RECIP_FILES]
    files += [os.path.join(out, "trc_scale_mutant.sv"), os.path.join(out, "trc_recip_mutant.sv"),
              os.path.join(FORMAL, "scale_distance.sv")]
    return sby_text(["proof"], ["mode prove", "depth 4"], script, files)


def gain_shift_sby(out):
    rtl = " ".join(RTL_FILES)
    script = [
        "read_verilog -sv icg_model.v",
        "read_verilog -sv sram_boxes.v",
        f"zeros: {SLANG} --top schorl_trc --blackboxed-module trc_mac_lane {rtl} gain_shift.sv",
        f"reset: {SLANG} -DAFTER_RESET --top schorl_trc --blackboxed-module trc_mac_lane {rtl} gain_shift.sv",
        f"cover: {SLANG} -DCOVER --top schorl_trc --blackboxed-module trc_mac_lane {rtl} gain_shift.sv",
        "read_verilog -formal gain_shift_top.v",
        "hierarchy -top gain_shift_check",
        "setattr -unset keep",
        "setattr -mod -unset keep_hierarchy",
        "proc",
        "flatten",
        "cutpoint -blackbox",
        # The data loaded into the store, hold, credits and the hazard are left free.
        "cutpoint w:dut.u_prop.slot_gain w:dut.u_sched.hazard w:dut.u_sched.credit_q w:dut.cfg_hold",
        "opt_clean",
        "zeros: setundef -undriven -init -zero",
        "cover: setundef -undriven -init -zero",
    ]
    files = [os.path.join(FORMAL, name) for name in CELLS + ["gain_shift.sv", "gain_shift_top.v"]]
    files += [os.path.join(RTL, name) for name in RTL_FILES]
    options = ["zeros: mode prove", "reset: mode prove", "cover: mode cover", "zeros: depth 24", "reset: depth 24",
               "cover: depth 90", "multiclock on"]
    return sby_text(["zeros", "reset", "cover"], options, script, files)


# STRUCTURE
# The header-state register of half 1, coder 3 must feed only the output register, and neither
# its enable nor its data may depend on a port without a register in between.
STRUCTURE = """
read_verilog -sv {cells}
read_slang --top schorl_trc --ignore-timing --unroll-limit 100000 --blackboxed-module trc_mac_lane {rtl}
setattr -unset keep
setattr -mod -unset keep_hierarchy
hierarchy -top schorl_trc
proc
flatten
opt_clean
select -set stop t:$dff t:$dlatch t:trc_mac_lane t:fakeram* %u %u %u
select -set state c:$driver$u_rans.g_half[1].g_state[3].state
select -assert-count 1 @state
select -set inputs w:u_rans.g_half[1].g_state[3].u_state_gate.enable @state %ci1:+$dff[D] %u %ci*:-$dff,$dlatch,trc_mac_lane,fakeram7_256x32,fakeram7_64x256,fakeram_256x64
select -assert-min 20 @inputs
select -assert-none @inputs i:* %i
select -set readers @state %co1:+$dff[Q] %co*:-$dff,$dlatch,trc_mac_lane,fakeram7_256x32,fakeram7_64x256,fakeram_256x64
select -assert-none @readers o:* %i
select -set loads @readers %co1 @stop %i
select -assert-count 2 @loads
select -assert-count 1 @loads c:$driver$u_rans.u_packer.out_data %i
"""


def run(command, cwd, log):
    log.write("$ " + " ".join(command) + "\n")
    log.flush()
    return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def sby_status(workdir):
    status = os.path.join(workdir, "status")
    if not os.path.isfile(status):
        return "ERROR"
    with open(status) as handle:
        words = handle.read().split()
    return words[0] if words else "ERROR"


def main():
    parser = argparse.ArgumentParser(
        description="Formal checks of the mutants 7, 17 and 97 that the bench cannot catch "
                    "(needs yosys with read_slang, sby and yices). Run from any folder.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proofs"))
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    if os.path.isdir(out):
        shutil.rmtree(out)
    os.makedirs(out)
    log_path = os.path.join(out, "prove_mutants.log")
    results = []

    with open(log_path, "w") as log:
        write_scale_mutant(out, 2)
        control = os.path.join(out, "control")
        os.makedirs(control)
        write_scale_mutant(control, 1)

        jobs = [
            ("7", "header_state", header_state_sby(out), {"zeros": "PASS", "reset": "PASS", "cover": "PASS"}),
            ("17", "scale_distance", scale_distance_sby(out), {"proof": "PASS"}),
            ("17 control, copy 1 inverted", "scale_control", scale_distance_sby(control), {"proof": "FAIL"}),
            ("97", "gain_shift", gain_shift_sby(out), {"zeros": "PASS", "reset": "PASS", "cover": "PASS"}),
        ]
        for mutant, name, text, expected in jobs:
            path = os.path.join(out, name + ".sby")
            with open(path, "w") as handle:
                handle.write(text)
            for task, want in expected.items():
                run(["sby", "-f", "-j", "2", path, task], out, log)
                got = sby_status(os.path.join(out, f"{name}_{task}"))
                results.append((mutant, f"{name} {task}", want, got))

        script = os.path.join(out, "structure.ys")
        with open(script, "w") as handle:
            handle.write(STRUCTURE.format(cells=" ".join(os.path.join(FORMAL, name) for name in CELLS),
                                          rtl=" ".join(os.path.join(RTL, name) for name in RTL_FILES)))
        code = run(["yosys", "-q", "-l", os.path.join(out, "structure.log"), "-s", script], ROOT, log)
        results.append(("7", "structure", "PASS", "PASS" if code == 0 else "FAIL"))

    failed = 0
    for mutant, check, want, got in results:
        verdict = "ok" if got == want else "UNEXPECTED"
        failed += got != want
        print(f"{mutant:30s} {check:22s} expected {want:5s} got {got:5s} {verdict}")
    print(f"log in {log_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ProofError as error:
        print(f"prove_mutants: {error}", file=sys.stderr)
        sys.exit(2)
