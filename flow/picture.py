import os
import subprocess
import sys

os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
from openroad import Design, Tech

build = os.environ["BUILD_DIR"]
reports = os.environ["REPORTS_DIR"]
database = sys.argv[1] if len(sys.argv) > 1 else f"{build}/5_place.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else f"{reports}/place.png"
full_size = f"{build}/picture_full.png"

tech = Tech()
design = Design(tech)
design.readDb(database)

# The viewer leaves out cells smaller than a pixel, so the layout is drawn at
# three times the final width and then scaled down.
hidden = ["Nets/Power", "Nets/Ground", "Misc/Instances/Names", "Misc/Instances/Pins"]
options = " ".join(f"-display_option {{{option} false}}" for option in hidden)
design.evalTclString(f"save_image -width 2400 {options} {full_size}")
if not os.path.isfile(full_size):
    sys.exit(f"picture: no image from {database}")
subprocess.run(["convert", full_size, "-resize", "800x", "-colors", "64", picture], check=True)
os.remove(full_size)
print(f"picture: {picture}")
