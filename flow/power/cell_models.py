import re
import sys
from pathlib import Path

# The kit ships RVT models only. The LVT cells have the same functions, so
# they are made from the RVT files by renaming.
kit_dir = Path(sys.argv[1])
output_dir = Path(sys.argv[2])
kit_files = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# The flop primitive updates its output at once, which races against the
# flops behind clock gates in a zero-delay simulation. It is replaced by a
# module with a nonblocking update, as the RTL flops have.
flop_module = """module altos_dff (q, v, clk, d, xcr);
\toutput reg q;
\tinput v, clk, d, xcr;

\talways @(posedge clk) q <= d;
endmodule
"""
flop_primitive = re.compile(r"primitive altos_dff \(q, v, clk, d, xcr\);.*?endprimitive\n", re.S)
flop_instance = re.compile(r"^(\s*)altos_dff \(", re.M)

# The clock gate comes from the project's own model.
own_models = re.compile(r"^module ICGx1_ASAP7_75t_R .*?^endmodule\n", re.S | re.M)

text = "".join((kit_dir / name).read_text() for name in kit_files)
text, primitives = flop_primitive.subn(flop_module, text, count=1)
text = flop_primitive.sub("", text)
text, instances = flop_instance.subn(r"\1altos_dff u_state (", text)
text, gates = own_models.subn("", text)
if primitives != 1 or instances == 0 or gates != 1:
    sys.exit(f"cell_models: unexpected kit models ({primitives} flop primitives, "
             f"{instances} flop instances, {gates} clock gates)")

output_dir.mkdir(parents=True, exist_ok=True)
(output_dir / "asap7_rvt.v").write_text(text)
(output_dir / "asap7_lvt.v").write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
print(f"cell_models: {text.count('endmodule')} cells each for RVT and LVT, {instances} flop states replaced")
