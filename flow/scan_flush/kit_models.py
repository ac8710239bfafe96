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
    "empty.v",
]

# Every flop gets 10 ps from clock to output and keeps the kit's four-state
# table. Without it, a flop on a short clock branch updates in the same time
# step in which a flop behind a clock gate or buffer still samples, and a
# zero-delay run loses or doubles bits.
flop_module = re.compile(r"^module ((?:DFF|SDF)\w+) .*?^endmodule\n", re.S | re.M)
flop_output = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def delay_output(match):
    text, count = flop_output.subn(r"\1buf #0.01 (\2, \3);", match.group(0))
    if count != 1:
        sys.exit(f"kit_models: {match.group(1)} has {count} output buffers, expected one")
    return text


text = "".join((kit_dir / name).read_text() for name in kit_files)
text, flops = flop_module.subn(delay_output, text)
if flops < 17 or "module ICGx1_ASAP7_75t_R" not in text or "module TAPCELL_ASAP7_75t_R" not in text:
    sys.exit(f"kit_models: unexpected kit models ({flops} flops, or no clock gate or tap cell)")

output_dir.mkdir(parents=True, exist_ok=True)
(output_dir / "asap7_rvt.v").write_text(text)
(output_dir / "asap7_lvt.v").write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", text))
print(f"kit_models: {text.count('endmodule')} cells each for RVT and LVT, {flops} flops with a clock-to-output delay")
