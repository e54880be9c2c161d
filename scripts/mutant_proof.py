#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py
# Unbounded equivalence proof of one control unit mutant
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
RTL = os.path.join(ROOT, "rtl")
WORK = os.path.join(ROOT, "build", "mutant_proof")
TIMEOUT = 1800

# The control unit with the BIST, the only reader of its start pulse, and
# the resets in front of both. The frame takes these instances from the top
# level's text.
SOURCES = ["hayle_reset_sync.sv", "hayle_reset_copy.sv", "hayle_sync.sv", "hayle_registers.sv",
           "hayle_crossing.sv", "hayle_control.sv", "hayle_bist.sv"]
FRAME_INSTANCES = ["u_core_reset", "u_fabric_reset", "u_core_reset_fabric", "u_fabric_reset_core",
                   "u_bist_reset", "u_control", "u_bist"]

# Reset pulses at the pins last at least 20 ns with both clocks running, 8
# fabric and 21 core cycles (Hayle-GEMM interface, section 6.1).
CORE_EDGES   = 21
FABRIC_EDGES = 8

# ============================================================================
# Mutants
# ============================================================================
# Each mutant is one textual edit of one source file, matched exactly once.
MUTANTS = {
    "16": {
        "file":   "hayle_crossing.sv",
        "old":    "      bist_start_ack <= 1'b0;\n      bist_start     <= 1'b0;\n",
        "new":    "      bist_start_ack <= 1'b0;\n      bist_start     <= bist_capture;\n",
        "title":  "bist_start without core_reset_n",
    },
    "irq-enable": {
        "file":   "hayle_registers.sv",
        "old":    "      irq_enable <= 2'b00;\n      irq        <= 1'b0;\n",
        "new":    "      irq_enable <= irq_enable_next;\n      irq        <= 1'b0;\n",
        "title":  "irq_enable without the fabric reset",
    },
}

# ============================================================================
# Models and frame
# ============================================================================
# The kit flop after the SEQ Liberty: QN is the flop state IQN, SETN low
# clears it and RESETN low presets it, and with both low the clear wins
# (clear_preset_var1 L), so QN is 0.
CELL_MODEL = """\
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= ~D;
    end
  end

endmodule
"""

INPUTS = [
    ("core_clk", 1), ("core_rst_n", 1), ("fabric_clk", 1), ("fabric_rst_n", 1),
    ("test_mode", 1), ("hsel", 1), ("haddr", 12), ("htrans", 2), ("hwrite", 1),
    ("hsize", 3), ("hburst", 3), ("hprot", 4), ("hmastlock", 1), ("hwdata", 32),
    ("hready", 1), ("layer_active", 1), ("layer_end", 1), ("layer_end_aborted", 1),
    ("layer_end_order_error", 1), ("layer_end_frame_error", 1),
    ("code_bist_read_data", 512), ("activation_bist_read_data", 128),
    ("table_bist_read_data", 128), ("partial_bist_read_data", 128),
]
OUTPUTS = [
    ("hreadyout", 1), ("hresp", 1), ("hrdata", 32), ("irq", 1), ("layer_start", 1),
    ("layer_groups", 10), ("layer_strips", 16), ("layer_code_bits", 3),
    ("layer_outlier_count", 4), ("layer_outlier_index", 128), ("bist_active", 1),
    ("bist_end", 1), ("bist_failed", 9), ("bist_select", 1), ("bist_enable", 1),
    ("bist_write", 1), ("bist_address", 8), ("bist_write_data", 128),
]
FEEDBACK = ["bist_active", "bist_end", "bist_failed"]
INTERNAL = ["core_reset_n", "core_retime_n", "fabric_reset_n", "core_reset_fabric_n",
            "fabric_reset_core_n", "bist_reset_n", "bist_start"]


def declaration(direction, name, width):
    vector = "[%d:0]" % (width - 1) if width > 1 else ""
    return "%-6s logic %-7s %s" % (direction, vector, name)


def top_instances():
    with open(os.path.join(RTL, "hayle_gemm.sv")) as handle:
        text = handle.read()
    blocks = []
    for name in FRAME_INSTANCES:
        found = re.findall(r"^  hayle_\w+ %s \(\n.*?^  \);\n" % name, text, flags=re.S | re.M)
        if len(found) != 1:
            raise SystemExit("FAIL mutant-proof: instance %s found %d times in hayle_gemm.sv"
                             % (name, len(found)))
        blocks.append(found[0])
    return blocks


# The control unit reads the BIST's outputs through frame inputs, so that
# the miter can close both loops on the original BIST and the two control
# units merge. The cut is sound because every BIST output is a register: in
# the first step where the two BISTs differ, both control units have seen
# equal inputs so far, and the assertions fail in that step.
def feedback_cut(block):
    for name in FEEDBACK:
        block, count = re.subn(r"\(%s\)" % name, "(control_%s)" % name, block)
        if count != 1:
            raise SystemExit("FAIL mutant-proof: u_control reads %s %d times" % (name, count))
    return block


def frame_text():
    widths = dict(OUTPUTS)
    blocks = [feedback_cut(block) if " u_control " in block else block for block in top_instances()]
    ports = [declaration("input", name, width) for name, width in INPUTS]
    ports += [declaration("input", "control_" + name, widths[name]) for name in FEEDBACK]
    ports += [declaration("output", name, width) for name, width in OUTPUTS]
    lines = ["`default_nettype none", "", "module hayle_control_frame ("]
    lines += ["  %s," % port for port in ports[:-1]] + ["  %s" % ports[-1], ");", ""]
    lines += ["  logic %s;" % name for name in INTERNAL] + [""]
    lines.append("\n".join(blocks))
    lines += ["endmodule", "", "`default_nettype wire"]
    return "\n".join(lines) + "\n"


# ============================================================================
# Miter
# ============================================================================
# A reset pin, low at power-up, may rise only after it has been low for the
# given number of rising edges of each clock. test_mode holds one value for
# the whole run, either value, because it is constant in each mode
# (Hayle-GEMM specification, section 6.3).
ENVIRONMENT = """\
module hayle_reset_hold #(
  parameter int CORE_EDGES   = 1,
  parameter int FABRIC_EDGES = 1
) (
  input logic core_clk,
  input logic fabric_clk,
  input logic reset_pin_n
);

  logic       core_clk_last   = 1'b0;
  logic       fabric_clk_last = 1'b0;
  logic       pin_last        = 1'b0;
  logic [7:0] core_count      = 8'd0;
  logic [7:0] fabric_count    = 8'd0;
  logic       core_edge;
  logic       fabric_edge;
  logic       held;

  // An edge counts when the flops sample the pin low, which is its value
  // in the step before the edge.
  assign core_edge   = core_clk & ~core_clk_last & ~pin_last;
  assign fabric_edge = fabric_clk & ~fabric_clk_last & ~pin_last;
  assign held        = (core_count + {7'd0, core_edge} >= CORE_EDGES)
                     & (fabric_count + {7'd0, fabric_edge} >= FABRIC_EDGES);

  always @($global_clock) begin
    core_clk_last   <= core_clk;
    fabric_clk_last <= fabric_clk;
    pin_last        <= reset_pin_n;
    if (reset_pin_n) begin
      core_count   <= 8'd0;
      fabric_count <= 8'd0;
    end else begin
      if (core_edge && core_count != CORE_EDGES) begin
        core_count <= core_count + 8'd1;
      end
      if (fabric_edge && fabric_count != FABRIC_EDGES) begin
        fabric_count <= fabric_count + 8'd1;
      end
    end
  end

  always @* begin
    if (!pin_last && !held) begin
      assume (!reset_pin_n);
    end
  end

endmodule

module hayle_static_pin (
  input logic pin
);

  (* anyconst *) logic value;

  always @* begin
    assume (pin == value);
  end

endmodule
"""


def miter_text(core_edges, fabric_edges, static_test_mode, closed_loop):
    ports = [declaration("input", name, width) for name, width in INPUTS]
    column = max(len(name) for name, width in INPUTS + OUTPUTS) + len("control_")
    lines = ["module hayle_mutant_miter ("]
    lines += ["  %s," % port for port in ports[:-1]] + ["  %s" % ports[-1], ");", ""]
    for side in ("original", "mutant"):
        for name, width in OUTPUTS:
            vector = "[%d:0]" % (width - 1) if width > 1 else ""
            lines.append("  logic %-7s %s_%s;" % (vector, side, name))
        lines.append("")

    # ---- reset pulses
    for pin in ("core_rst_n", "fabric_rst_n"):
        lines += [
            "  hayle_reset_hold #(",
            "    .CORE_EDGES   (%d)," % core_edges,
            "    .FABRIC_EDGES (%d)" % fabric_edges,
            "  ) u_%s_hold (" % pin,
            "    .core_clk    (core_clk),",
            "    .fabric_clk  (fabric_clk),",
            "    .reset_pin_n (%s)" % pin,
            "  );",
            "",
        ]

    if static_test_mode:
        lines += ["  hayle_static_pin u_test_mode_static (", "    .pin (test_mode)", "  );", ""]

    # ---- both copies
    for side in ("original", "mutant"):
        source = side if closed_loop else "original"
        pins = ["    .%-*s (%s)" % (column, name, name) for name, width in INPUTS]
        pins += ["    .%-*s (%s_%s)" % (column, "control_" + name, source, name) for name in FEEDBACK]
        pins += ["    .%-*s (%s_%s)" % (column, name, side, name) for name, width in OUTPUTS]
        lines.append("  hayle_frame_%s u_%s (" % (side, side))
        lines.append(",\n".join(pins))
        lines += ["  );", ""]

    # ---- outputs equal in every step
    lines.append("  always @* begin")
    for name, width in OUTPUTS:
        lines.append("    %-*s assert (original_%s == mutant_%s);" % (column, name + ":", name, name))
    lines += ["  end", "", "endmodule"]
    return ENVIRONMENT + "\n" + "\n".join(lines) + "\n"


# ============================================================================
# Proof
# ============================================================================
def read_side(side):
    files = ["%s/%s" % (side, name) for name in SOURCES] + ["frame.sv"]
    return [
        "read_verilog -sv cells.sv",
        "read_slang --top hayle_control_frame --ignore-assertions %s" % " ".join(files),
        "hierarchy -top hayle_control_frame",
        "proc",
        "flatten",
        "chformal -remove",
        "design -stash %s" % side,
    ]


# Register correspondence first merges the registers that both copies hold
# alike, which pdr alone learns one bit at a time and not within the hour.
def sby_text(timeout):
    # Every flop of both copies starts at zero, as in the sign-off proof,
    # and the hold keeps both pins low through the first reset.
    script = read_side("original") + read_side("mutant") + [
        "design -copy-from original -as hayle_frame_original hayle_control_frame",
        "design -copy-from mutant -as hayle_frame_mutant hayle_control_frame",
        "read_verilog -sv -formal miter.sv",
        "hierarchy -top hayle_mutant_miter",
        "proc",
        "flatten",
        "setundef -zero -init",
        "opt_merge",
        "opt_clean",
    ]
    files = ["cells.sv", "frame.sv", "miter.sv"]
    files += ["%s/%s" % (side, name) for side in ("original", "mutant") for name in SOURCES]
    sections = [
        "[options]",
        "mode      prove",
        "multiclock on",
        "timeout   %d" % timeout,
        "",
        "[engines]",
        "abc scorr; pdr",
        "",
        "[script]",
    ] + script + ["", "[files]"] + ["%s %s" % (name, name) for name in files]
    return "\n".join(sections) + "\n"


def make_sources(case, mutant):
    for side in ("original", "mutant"):
        os.makedirs(os.path.join(case, side))
        for name in SOURCES:
            shutil.copy(os.path.join(RTL, name), os.path.join(case, side, name))
    path = os.path.join(case, "mutant", mutant["file"])
    with open(path) as handle:
        text = handle.read()
    count = text.count(mutant["old"])
    if count != 1:
        raise SystemExit("FAIL mutant-proof: the text to change is found %d times in %s"
                         % (count, mutant["file"]))
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["old"], mutant["new"]))
    difference = subprocess.run(["diff", "-u", os.path.join(case, "original", mutant["file"]), path],
                                capture_output=True, text=True).stdout
    if not difference:
        raise SystemExit("FAIL mutant-proof: the edit leaves %s unchanged" % mutant["file"])
    with open(os.path.join(case, "change.diff"), "w") as handle:
        handle.write(difference)


def case_folder(name, options):
    suffix = ""
    if options.free_test_mode:
        suffix += "-free-test-mode"
    if options.closed_loop:
        suffix += "-closed-loop"
    return os.path.join(WORK, name + suffix)


def prepare(name, options):
    case = case_folder(name, options)
    shutil.rmtree(case, ignore_errors=True)
    os.makedirs(case)
    make_sources(case, MUTANTS[name])
    texts = {
        "cells.sv":   CELL_MODEL,
        "frame.sv":   frame_text(),
        "miter.sv":   miter_text(CORE_EDGES, FABRIC_EDGES, not options.free_test_mode, options.closed_loop),
        "proof.sby":  sby_text(options.timeout),
    }
    for file_name, text in texts.items():
        with open(os.path.join(case, file_name), "w") as handle:
            handle.write(text)
    return case


def run_proof(name, options):
    case = prepare(name, options)
    timeout = options.timeout

    # The time limit is SBY's own. The margin here only catches a hang
    # outside the engine.
    start = time.time()
    with open(os.path.join(case, "sby.log"), "w") as log:
        try:
            code = subprocess.run(["sby", "-f", "proof.sby"], cwd=case, stdout=log,
                                  stderr=subprocess.STDOUT, timeout=timeout + 600).returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - start
    with open(os.path.join(case, "sby.log")) as handle:
        output = handle.read()
    return verdict(case, output, code, seconds)


# ============================================================================
# Verdict
# ============================================================================
# Only a DONE line of PASS or FAIL that agrees with SBY's return code and
# status file counts. Anything else, a time-out, an unknown result, a crash
# or a line missing, is an error.
DONE = re.compile(r"^SBY\s+[\d:]+\s+\[proof\] DONE \((\w+), rc=(\d+)\)$")
FAILED_ASSERT = re.compile(r"failed assertion hayle_mutant_miter\.(\w+) at \S+ step (\d+)$", re.M)


def verdict(case, output, code, seconds):
    result = {"case": case, "seconds": seconds, "status": "ERROR", "failed": [], "trace": None}
    done = [DONE.match(line) for line in output.splitlines()]
    done = [match for match in done if match]
    if code is None:
        result["reason"] = "no answer from SBY within its time limit"
        return result
    if len(done) != 1:
        result["reason"] = "no single DONE line in the SBY log (return code %s)" % code
        return result
    status, reported = done[0].group(1), int(done[0].group(2))
    recorded = ""
    if os.path.exists(os.path.join(case, "proof", "status")):
        with open(os.path.join(case, "proof", "status")) as handle:
            recorded = (handle.read().split() or [""])[0]
    if recorded != status:
        result["reason"] = "DONE line says %s, status file says %s" % (status, recorded or "nothing")
        return result
    if status == "PASS" and reported == 0 and code == 0:
        result["status"] = "PASS"
    elif status == "FAIL" and reported == 2 and code == 2:
        result["status"] = "FAIL"
        result["failed"] = ["%s at step %s" % match for match in FAILED_ASSERT.findall(output)]
        traces = [os.path.join(folder, name) for folder, _, names in os.walk(os.path.join(case, "proof"))
                  for name in names if name.endswith(".vcd")]
        result["trace"] = sorted(traces)[0] if traces else None
    else:
        result["reason"] = "SBY ended %s (rc=%d, exit %d)" % (status, reported, code)
    return result


def report(name, result):
    mutant = MUTANTS[name]
    where = os.path.relpath(result["case"], ROOT)
    label = "mutant %s (%s)" % (name, mutant["title"])
    if result["status"] == "PASS":
        print("%s: outputs of the control unit and BIST equal, unbounded, %.0f s"
              % (label, result["seconds"]))
    elif result["status"] == "FAIL":
        print("%s: outputs differ, %s, %.0f s" % (label, ", ".join(result["failed"]) or "assertion unnamed",
                                                result["seconds"]))
        print("%s: trace %s" % (label, os.path.relpath(result["trace"], ROOT) if result["trace"] else "missing"))
    else:
        print("%s: %s, see %s/sby.log" % (label, result["reason"], where))


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Equivalence proof of a control unit mutant")
    parser.add_argument("--mutant", choices=sorted(MUTANTS), default="16")
    parser.add_argument("--self-test", action="store_true",
                        help="prove the observable mutant and expect a counterexample")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for the engine")
    parser.add_argument("--free-test-mode", action="store_true",
                        help="let test_mode change in any step")
    parser.add_argument("--closed-loop", action="store_true",
                        help="feed each control unit from its own BIST, without the cut")
    options = parser.parse_args()
    name = "irq-enable" if options.self_test else options.mutant

    result = run_proof(name, options)
    report(name, result)

    # The self-test passes only on a counterexample with a named assertion
    # and a trace; a proof passes only on PASS.
    if options.self_test:
        passed = result["status"] == "FAIL" and bool(result["failed"]) and result["trace"] is not None
        print("%s mutant-proof self-test: mutant %s is %s"
              % ("PASS" if passed else "FAIL", name, "refuted" if passed else "not refuted"))
    else:
        passed = result["status"] == "PASS"
        print("%s mutant-proof: mutant %s" % ("PASS" if passed else "FAIL", name))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
