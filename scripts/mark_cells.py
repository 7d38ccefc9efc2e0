import re, subprocess, sys
def_file, report, image, output = sys.argv[1:5]
# The report's lines that name a cell to mark begin with this word
word = sys.argv[5] if len(sys.argv) > 5 else "added"
marked = {line.split()[1] for line in open(report) if line.startswith(word + " ")}
text = open(def_file).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width_um, height_um = int(die.group(3)) / dbu, int(die.group(4)) / dbu
size = subprocess.run(["magick", "identify", "-format", "%w %h", image], capture_output=True, text=True, check=True).stdout.split()
width_px, height_px = int(size[0]), int(size[1])
draws = []
for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text, re.M):
    if name.replace("\\", "") in marked or name in marked:
        px = int(x) / dbu / width_um * width_px
        py = height_px - int(y) / dbu / height_um * height_px
        draws.append(f"circle {px:.1f},{py:.1f} {px + 3:.1f},{py:.1f}")
print(f"{len(draws)} of {len(marked)} cells marked")
if len(draws) != len(marked):
    sys.exit("not every cell to mark was found in the DEF")
subprocess.run(["magick", image, "-fill", "none", "-stroke", "#00ffff", "-strokewidth", "1.5"]
               + sum([["-draw", d] for d in draws], []) + ["-colors", "64", "PNG8:" + output], check=True)
