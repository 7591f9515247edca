"""Writes the reference modules of the logic cones from the RTL itself.

Each cone of flow/cones/ restates one pipeline stage of
rtl/fde_solver_msub.sv. The references here take that stage's text from
the RTL file, so that a change of the RTL shows as a failing proof and not
as a stale copy. A piece of text that is not found stops the script.

Usage: references.py RTL OUT_DIR [--bad]
--bad flips one output bit of each reference: the proof must then fail.
"""
import sys
from pathlib import Path


def between(text, start, end):
    first = text.find(start)
    if first < 0:
        sys.exit(f"references: '{start.strip()}' not found in the RTL")
    last = text.find(end, first)
    if last < 0:
        sys.exit(f"references: '{end.strip()}' not found in the RTL")
    return text[first:last]


rtl_path, out_dir = sys.argv[1], Path(sys.argv[2])
bad = "--bad" in sys.argv[3:]
rtl = Path(rtl_path).read_text()
out_dir.mkdir(parents=True, exist_ok=True)

# stage 3: the two sums of four partial products
stage3 = between(rtl, "  always_comb begin\n    if (conj_2)", "  assign a_re_wide")
flip3 = " ^ 33'd1" if bad else ""
(out_dir / "ref_stage3.sv").write_text(f"""module ref_stage3 (
  input  logic signed [23:0] rr_low_2, ii_low_2, ri_low_2, ir_low_2,
  input  logic signed [23:0] rr_high_2, ii_high_2, ri_high_2, ir_high_2,
  input  logic               conj_2,
  output logic signed [32:0] product_re_3,
  output logic signed [32:0] product_im_3
);
  logic signed [32:0] product_re;
  logic signed [32:0] product_im;
{stage3}
  assign product_re_3 = product_re{flip3};
  assign product_im_3 = product_im;
endmodule
""")

# stage 4: alignment, the low add, the middle bits, the pivot's clear
stage4 = between(rtl, "  localparam int LOW_BITS = 18;", "  logic [LOW_BITS:0] low_re_4;")
flip4 = " ^ 19'd1" if bad else ""
(out_dir / "ref_stage4.sv").write_text(f"""module ref_stage4 (
  input  logic signed [39:0] a_re_3, a_im_3,
  input  logic signed [32:0] product_re_3, product_im_3,
  input  logic [5:0]         shift_p_3,
  input  logic               subtract_3, pivot_3,
  output logic [18:0]        low_re_4, low_im_4,
  output logic [39:18]       p_re_high_4, p_im_high_4,
  output logic               middle_generate_re_4, middle_generate_im_4,
  output logic               middle_propagate_re_4, middle_propagate_im_4
);
{stage4}
  assign low_re_4 = low_re{flip4};
  assign p_re_high_4 = p_re_term[39:LOW_BITS];
  assign middle_generate_re_4 = middle_re[MIDDLE_WIDTH];
  assign middle_propagate_re_4 = middle_propagate_re;
  assign low_im_4 = pivot_3 ? '0 : low_im;
  assign p_im_high_4 = pivot_3 ? '0 : p_im_term[39:LOW_BITS];
  assign middle_generate_im_4 = pivot_3 ? 1'b0 : middle_im[MIDDLE_WIDTH];
  assign middle_propagate_im_4 = pivot_3 ? 1'b0 : middle_propagate_im;
endmodule
""")
