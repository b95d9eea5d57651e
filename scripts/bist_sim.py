#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim import (CheckError, KIT, ROOT, cell_models, design_netlists, finish,
                            macro_models, simulate, write_filelist)

SRAMS = 18

# the seed table is the only 256x16 macro, so a fault there shows in the
# RLS controller alone (fail bit 4)
FAULT_MACRO = "RM_IHPSG13_1P_256x16_c2_bm_bist"
FAULT_ROW = 200
FAULT_BIT = 3

FAULT_WRAPPER = """
// faulty copy for the memory BIST check: bit {bit} of row {row} reads as 1
module {macro} (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);
  wire [15:0] kit_dout;
  reg         stuck_row;

  {macro}_kit u_kit (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DIN(A_DIN), .A_DLY(A_DLY), .A_DOUT(kit_dout), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  always @(posedge A_CLK) begin
    if (A_BIST_EN ? (A_BIST_MEN && A_BIST_REN) : (A_MEN && A_REN)) begin
      stuck_row <= (A_BIST_EN ? A_BIST_ADDR : A_ADDR) == {row};
    end
  end

  assign A_DOUT = kit_dout | ({{15'd0, stuck_row}} << {bit});
endmodule
"""


def faulty_model(work):
    """A copy of the kit's model under another name, behind a wrapper that
    plants the fault; nothing of it is kept outside the work folder."""
    kit_model = KIT / "sg13g2_sram" / "verilog" / f"{FAULT_MACRO}.v"
    text = kit_model.read_text()
    text, count = re.subn(rf"\bmodule\s+{FAULT_MACRO}\b", f"module {FAULT_MACRO}_kit", text)
    if count != 1:
        raise CheckError(f"could not rename the module in a copy of {kit_model}")
    out = work / f"{FAULT_MACRO}_stuck.v"
    out.write_text(text + FAULT_WRAPPER.format(macro=FAULT_MACRO, row=FAULT_ROW, bit=FAULT_BIT))
    return out


def count_macros(netlist):
    return len(re.findall(r"^\s*RM_IHPSG13_\w+\s", netlist.read_text(), flags=re.M))


def main():
    parser = argparse.ArgumentParser(description="March C- on every SRAM, started from the TAP")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netcheck" / "bist")
    parser.add_argument("--stage", help="layout stage of the netlists, for example 4_place; default the newest")
    parser.add_argument("--synth", action="store_true", help="take the synthesized netlists when no layout has one")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", action="store_true",
                        help=f"plant a stuck-at-1 cell in {FAULT_MACRO}, row {FAULT_ROW}, bit {FAULT_BIT}")
    args = parser.parse_args()
    name = "memory BIST" + (" with a planted fault" if args.fault else "")

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        netlists = design_netlists(args.build, args.work, "dgm_top", args.stage, args.synth)
        for level, (path, stage) in netlists.items():
            print(f"{level}: {stage} netlist {path}")
        srams = count_macros(netlists["dgm_top"][0]) + 4 * count_macros(netlists["dgm_part"][0])
        if srams != SRAMS:
            raise CheckError(f"the netlists hold {srams} SRAMs, not {SRAMS}")

        replaced = {}
        if args.fault:
            replaced[FAULT_MACRO] = faulty_model(args.work)
            print(f"planted fault: {replaced[FAULT_MACRO]}")
        filelist = args.work / "files.f"
        write_filelist(filelist, cell_models() + macro_models(replaced)
                       + [path for path, _ in netlists.values()]
                       + [ROOT / "tests" / "netlist" / "tb_bist.sv"])
        code, output = simulate(filelist, "tb_bist", args.seed, args.work / "sim.log")
    except CheckError as error:
        return finish(name, False, str(error))

    for line in output.splitlines():
        if line.startswith("status ") or "error" in line.lower():
            print(line)
    passed = code == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
    return finish(name, passed, f"{SRAMS} SRAMs, log {args.work / 'sim.log'}")


if __name__ == "__main__":
    sys.exit(main())
