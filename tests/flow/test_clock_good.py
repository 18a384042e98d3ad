import json
import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RTL = os.environ.get("RTL_DIR", os.path.join(ROOT, "rtl"))
SOURCES = ["darter_pkg.sv", "cdc_sync.sv", "reset_sync.sv", "reset_ctrl.sv"]

# A decoded state compare, the form that must be refused.
DECODED = """
module decoded (input logic clk, input logic rst, input logic go, output logic [1:0] good);
  logic [1:0] state;
  always_ff @(posedge clk or posedge rst)
    if (rst) state <= 2'd0;
    else     state <= go ? state + 2'd1 : state;
  assign good[0] = state == 2'd3;
  always_ff @(posedge clk or posedge rst)
    if (rst) good[1] <= 1'b0;
    else     good[1] <= state == 2'd2;
endmodule
"""


def synthesize(sources, top, work):
    assert shutil.which("yosys"), "yosys not found"
    netlist = work / (top + ".json")
    result = subprocess.run(["yosys", "-q", "-p", "read_slang %s --top %s; synth_ecp5 -top %s; write_json %s" %
                             (" ".join(str(s) for s in sources), top, top, netlist)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return json.loads(netlist.read_text())["modules"][top]


def undriven_by_flip_flops(module, port):
    """Bits of an output port that are not the Q pin of a TRELLIS_FF."""
    assert port in module["ports"], "no port " + port
    flop_outputs = set()
    for cell in module["cells"].values():
        if cell["type"] == "TRELLIS_FF":
            flop_outputs.update(cell["connections"]["Q"])
    bits = module["ports"][port]["bits"]
    return [index for index, bit in enumerate(bits) if bit not in flop_outputs]


def test_check_refuses_a_decoded_output(tmp_path):
    source = tmp_path / "decoded.sv"
    source.write_text(DECODED)
    module = synthesize([source], "decoded", tmp_path)
    assert undriven_by_flip_flops(module, "good") == [0]


def test_clock_good_is_a_flip_flop(tmp_path):
    module = synthesize([os.path.join(RTL, name) for name in SOURCES], "reset_ctrl", tmp_path)
    bits = undriven_by_flip_flops(module, "clock_good")
    assert len(module["ports"]["clock_good"]["bits"]) == 3
    assert bits == [], "clock_good bits %s are not driven by a TRELLIS_FF Q pin" % bits
