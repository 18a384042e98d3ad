import os
import shutil
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests/cases/crossings")
LIBRARY = ["cdc_sync.v", "reset_sync.v", "cdc_handshake.v", "cdc_fifo.v", "product.v"]


def run(args, **options):
    return subprocess.run(args, capture_output=True, text=True, **options)


@pytest.fixture(scope="session")
def routed(tmp_path_factory):
    """A small case synthesized, listed by flow/crossings.py and routed on a 25k part.

    Each run folder has the files of flow/pnr.sh. The frequencies of clk_a
    and clk_b can be set for any case whose LPF constrains them, also above
    what the part reaches.
    """
    for tool in ("yosys", "nextpnr-ecp5", "ecppack"):
        assert shutil.which(tool), tool + " not found"
    work = tmp_path_factory.mktemp("routed")
    cases = {}

    def case(top):
        if top not in cases:
            sources = [os.path.join(CASES, f) for f in [top + ".v"] + LIBRARY]
            netlist = work / (top + ".json")
            result = run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top %s; write_json %s" %
                          (" ".join(sources), top, netlist)])
            assert result.returncode == 0, result.stderr
            groups = work / (top + "-groups.json")
            result = run(["python3", os.path.join(ROOT, "flow/crossings.py"), str(netlist), "--json", str(groups)])
            assert result.returncode == 0, result.stdout + result.stderr
            cases[top] = (netlist, groups)
        return cases[top]

    done = {}

    def place_and_route(clk_b_mhz=90, top="transfers", clk_a_mhz=100):
        if (top, clk_a_mhz, clk_b_mhz) in done:
            return done[top, clk_a_mhz, clk_b_mhz]
        netlist, _ = case(top)
        out = work / ("%s-%g-%g" % (top, clk_a_mhz, clk_b_mhz))
        lpf = work / ("%s-%g-%g.lpf" % (top, clk_a_mhz, clk_b_mhz))
        constraints = open(os.path.join(CASES, top + ".lpf")).read()
        constraints = constraints.replace('"clk_a" 100 MHZ', '"clk_a" %g MHZ' % clk_a_mhz)
        lpf.write_text(constraints.replace('"clk_b" 90 MHZ', '"clk_b" %g MHZ' % clk_b_mhz))
        # the release's own scripts, on a smaller part
        env = dict(os.environ, NEXTPNR_DEVICE="--25k --package CABGA256")
        placed = work / ("%s-%g-%g-placed" % (top, clk_a_mhz, clk_b_mhz))
        for script, options in (("flow/place.sh", [str(netlist), str(lpf), str(placed), "1", "8", "heap"]),
                                ("flow/pnr.sh", [str(placed), str(out), "1", "8", "router1"])):
            result = run(["bash", os.path.join(ROOT, script)] + options, env=env)
            assert result.returncode == 0, result.stdout + result.stderr
        done[top, clk_a_mhz, clk_b_mhz] = out
        return out

    return {"groups": case("transfers")[1], "case": case, "run": place_and_route}
