#!/usr/bin/env python3
# ============================================================================
# ir_runs.py
# Small sign-off run folders of both levels for the IR sum
# ============================================================================

import argparse
from pathlib import Path

SUPPLY = 0.7

TOP = """module horntail (core_clk, ahb_clk);
  input core_clk;
  input ahb_clk;
  wire core_root;
  wire ahb_root;
  BUFx12f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(core_root));
  BUFx12f_ASAP7_75t_R clkbuf_0_ahb_clk (.A(ahb_clk), .Y(ahb_root));
  horntail_slice \\g_slice[0].u_slice  (.core_clk(core_root));
  horntail_slice \\g_slice[1].u_slice  (.core_clk(core_root));
  horntail_slice \\g_slice[2].u_slice  (.core_clk(core_root));
  horntail_slice \\g_slice[3].u_slice  (.core_clk(core_root));
endmodule
"""

SLICE = """module horntail_slice (core_clk, data);
  input core_clk;
  input data;
  wire root;
  wire gated;
  wire leaf;
  BUFx12f_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(root));
  ICGx2_ASAP7_75t_R u_icg (.CLK(root), .ENA(1'b1), .SE(1'b0), .GCLK(gated));
  INVx4_ASAP7_75t_R clkinv_1 (.A(gated), .Y(leaf));
  INVx1_ASAP7_75t_R u_logic (.A(data), .Y());
  SDFHx1_ASAP7_75t_R u_flop (.CLK(leaf), .D(data), .SE(1'b0), .SI(1'b0), .QN());
endmodule
"""


def write_rail(path, net, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for instance, drop_pct in rows:
        volts = SUPPLY * drop_pct / 100
        voltage = SUPPLY - volts if net == "VDD" else volts
        lines.append(f"{instance},{net},M1,1.0,1.0,{voltage:.6f}")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--top-at-slice-pct", type=float, default=1.2)
    parser.add_argument("--slice-own-pct", type=float, default=0.4)
    parser.add_argument("--slice-clock-pct", type=float, default=0.2)
    args = parser.parse_args()

    top = args.out / "horntail"
    block = args.out / "horntail_slice"
    (top / "layout").mkdir(parents=True, exist_ok=True)
    (block / "layout").mkdir(parents=True, exist_ok=True)
    (top / "layout" / "final.v").write_text(TOP)
    (block / "layout" / "final.v").write_text(SLICE)

    # Slice 2 takes the given drop at its pins, the others half of it
    top_rows = [("clkbuf_0_core_clk", 0.3), ("clkbuf_0_ahb_clk", 0.3)]
    for index in range(4):
        share = args.top_at_slice_pct if index == 2 else args.top_at_slice_pct / 2
        top_rows.append((f"g_slice\\[{index}\\].u_slice_VDD_load_1", share))
    block_rows = [("clkbuf_0_core_clk", args.slice_clock_pct / 2), ("u_icg", args.slice_clock_pct / 2),
                  ("clkinv_1", args.slice_clock_pct), ("u_logic", args.slice_own_pct)]
    for net in ("VDD", "VSS"):
        write_rail(top / "ir" / f"{net}.voltage.csv", net, top_rows)
        write_rail(block / "ir" / f"{net}.voltage.csv", net, block_rows)
    print(f"{args.out}: slice 2 at {args.top_at_slice_pct}% from the top, "
          f"{args.slice_own_pct}% own, clock cell {args.slice_clock_pct}%")


if __name__ == "__main__":
    main()
