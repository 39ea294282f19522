#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : equivalence proofs of surviving mutants
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
INVERSE = os.path.join(ROOT, "rtl", "cbs_scorer_inverse.sv")
SYNC = os.path.join(ROOT, "rtl", "cbs_sync.sv")

RTL = ["cbs_pkg.sv", "cbs_clock_gate.sv", "cbs_scorer_core.sv", "cbs_scorer_dot.sv",
       "cbs_scorer_form.sv", "cbs_scorer_inverse.sv", "cbs_scorer_log2.sv",
       "cbs_scorer_reciprocal.sv"]
MONITOR_RTL = ["cbs_sync.sv", "cbs_monitor_if.sv"]

CLOCK_GATE_LIB = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each is one edit of the original line, made on a copy at run time:
# (file, module, original line, mutated line).
ZEROS_LINE = "if (zeros_write && zeros_col == 2'(k)) begin"
RECIPROCAL_LINE = "if (reciprocal_write && reciprocal_col == 2'(k)) begin"
STAGE2_LINE = "stage2_q <= stage1_q;"

MUTANTS = {
    "inverse_zeros_write": (INVERSE, "cbs_scorer_inverse", ZEROS_LINE,
                            "if (!zeros_write && zeros_col == 2'(k)) begin"),
    "inverse_reciprocal_col": (INVERSE, "cbs_scorer_inverse", RECIPROCAL_LINE,
                               "if (reciprocal_write && 1'b1) begin"),
    "inverse_zeros_col": (INVERSE, "cbs_scorer_inverse", ZEROS_LINE,
                          "if (zeros_write && 1'b1) begin"),
    "strobe_stage1": (SYNC, "cbs_sync", STAGE2_LINE, "stage2_q <= ~stage1_q;"),
    "strobe_stage1_stuck": (SYNC, "cbs_sync", STAGE2_LINE, "stage2_q <= 1'b0;"),
}

# The residual store is an array written in a loop over its columns, and the
# mutant changes the write of column 0 alone, so its shadow holds that column
# as the mutant writes it instead of a copy of the core.
SHADOWS = {
    "inverse_zeros_write": ("mutant_shadow.sv", ""),
    "inverse_reciprocal_col": ("mutant_shadow.sv", ""),
    "inverse_zeros_col": ("mutant_shadow.sv", ""),
    "residual_col": ("mutant_residual.sv", ""),
    "residual_col_bad": ("mutant_residual.sv", " -D RESIDUAL_BAD"),
    "strobe_stage1": ("mutant_strobe.sv", ""),
    "strobe_stage1_stuck": ("mutant_strobe.sv", ""),
}

# Jobs on the monitor interface, proved for all time after a core reset
MONITOR_JOBS = ("strobe_stage1", "strobe_stage1_stuck")

# ----------------------------------------------------------------------------
# Cut points
# ----------------------------------------------------------------------------
# Values that the core's schedule does not depend on are left free, which
# only adds behaviour: products, Gram forms, the log table, the quotient and
# the score.
CUTS = ["product", "form_value", "root_operand", "fraction", "reciprocal_value", "score"]

# One score, from its start to idle, ends well inside this depth.
SCORE_FRAMES = 260


def mutant_copy(name, folder):
    path, module, original, mutated = MUTANTS[name]
    with open(path) as handle:
        text = handle.read()
    if text.count(original) != 1:
        sys.exit("FAIL %s: the line to mutate is not found once in %s" % (name, path))
    text = text.replace(original, mutated)
    header = "module %s (" % module
    if text.count(header) != 1:
        sys.exit("FAIL %s: module header not found in %s" % (name, path))
    text = text.replace(header, "module %s_mutant (" % module)
    copy = os.path.join(folder, "%s_mutant.sv" % module)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


# From processes to an AIGER model whose outputs are the assertions
FORMAL_PASSES = [
    "memory_nordff",
    "async2sync",
    "chformal -assume -early",
    "formalff -setundef -clk2ff -ff2anyinit -hierarchy",
    "chformal -live -fair -cover -remove",
    "opt_clean",
    "setundef -undriven -anyseq",
    "delete -output",
    "opt -full",
    "techmap",
    "opt -fast",
    "memory_map -formal",
    "formalff -clk2ff -ff2anyinit",
    "simplemap",
    "dffunmap",
    "aigmap",
    "opt_clean",
    "write_aiger -I -B -zinit -no-startoffset model.aig",
    ""]


def model_script(job, folder):
    if job in MONITOR_JOBS:
        return monitor_script(job, folder)
    sources = [os.path.join(ROOT, "rtl", name) for name in RTL]
    defines = "-D SYNTHESIS"
    if job != "idle":
        shadow, extra = SHADOWS[job]
        defines += " -D SCORE_RUN" + extra
        if job in MUTANTS:
            sources.append(mutant_copy(job, folder))
        sources.append(os.path.join(SCRIPTS, shadow))
    sources.append(os.path.join(SCRIPTS, "mutant_score.sv"))
    if "FLOW_HOME" not in os.environ:
        sys.exit("FAIL %s: FLOW_HOME is not set, so the clock gate cell cannot be read" % job)
    library = os.path.join(os.environ["FLOW_HOME"], CLOCK_GATE_LIB)
    cuts = " ".join("w:" + name for name in CUTS)
    return "\n".join([
        "read_liberty -lib %s" % library,
        "read_slang --compat vcs %s --top cbs_scorer_core %s" % (defines, " ".join(sources)),
        "hierarchy -top cbs_scorer_core",
        "proc",
        "select -assert-count %d %s" % (len(CUTS), cuts),
        "cutpoint %s" % cuts,
        "opt_clean",
        "select -assert-none t:ICGx1_ASAP7_75t_R"] + FORMAL_PASSES)


def monitor_script(job, folder):
    sources = [os.path.join(ROOT, "rtl", name) for name in MONITOR_RTL]
    sources.append(mutant_copy(job, folder))
    sources.append(os.path.join(SCRIPTS, SHADOWS[job][0]))
    return "\n".join([
        "read_slang --compat vcs -D SYNTHESIS --top cbs_monitor_if %s" % " ".join(sources),
        "hierarchy -top cbs_monitor_if",
        "proc",
        "opt_clean"] + FORMAL_PASSES)


def prove(job, out, seconds):
    folder = os.path.join(out, job)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "model.ys"), "w") as handle:
        handle.write(model_script(job, folder))

    with open(os.path.join(folder, "model.log"), "w") as log:
        status = subprocess.call(["yosys", "-q", "-l", "model.log.full", "model.ys"],
                                 cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        return "FAIL %s: model not built, see %s/model.log.full" % (job, folder)

    # Idle is proved for all time by induction. A score from idle is checked
    # past its end and back to idle, after which the idle proof covers it.
    # A monitor job is proved for all time after the core reset.
    if job == "idle":
        command = ("read_aiger model.aig; fold; strash; &get; &scl; &lcorr; &scorr; &put; "
                   "pdr -T %d" % seconds)
    elif job in MONITOR_JOBS:
        command = "read_aiger model.aig; fold; strash; orpos; pdr -T %d" % seconds
    else:
        command = ("read_aiger model.aig; fold; strash; orpos; bmc3 -F %d -T %d"
                   % (SCORE_FRAMES, seconds))
    with open(os.path.join(folder, "proof.log"), "w") as log:
        try:
            status = subprocess.call(["yosys-abc", "-c", command], cwd=folder,
                                     stdout=log, stderr=subprocess.STDOUT,
                                     timeout=seconds + 120)
        except subprocess.TimeoutExpired:
            return "FAIL %s: the prover did not stop, see %s/proof.log" % (job, folder)
    with open(os.path.join(folder, "proof.log")) as log:
        text = log.read()

    found = re.search(r"was asserted in frame (\d+)", text)
    if found:
        return "FAIL %s: counterexample at frame %s" % (job, found.group(1))
    if status == 0 and job == "idle" and re.search(r"^Property proved\.", text, re.M):
        return "PASS %s: idle holds while no score starts, and nothing is consumed" % job
    if status == 0 and job in MONITOR_JOBS and re.search(r"^Property proved\.", text, re.M):
        return "PASS %s: equal at every use, for all time after a core reset" % job
    if status == 0 and job not in MONITOR_JOBS and job != "idle" and "No output asserted in %d frames" % SCORE_FRAMES in text:
        return "PASS %s: equal at every use through one score and %d frames" % (job, SCORE_FRAMES)
    return "FAIL %s: undecided within %d s, see %s/proof.log" % (job, seconds, folder)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("jobs", nargs="+", choices=["idle"] + sorted(SHADOWS))
    arguments = parser.parse_args()

    failed = False
    for job in arguments.jobs:
        line = prove(job, os.path.abspath(arguments.out), arguments.seconds)
        print(line, flush=True)
        failed = failed or not line.startswith("PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
