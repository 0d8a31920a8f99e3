import sys
from collections import Counter

if len(sys.argv) < 3:
    sys.exit("usage: hold_stages.py FOLDER STAGE...")
folder, stages = sys.argv[1], sys.argv[2:]
classes = ["scan_shift", "functional_dsp_clk", "functional_hclk", "sram", "port", "mixed"]
seen = set()
rows = []
for stage in stages:
    counts = Counter()
    total = 0
    with open(f"{folder}/{stage}.tsv") as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{folder}/{stage}.tsv: unparsed line: {line.strip()}")
            name, master, cls, ends = fields
            total += 1
            if name not in seen:
                seen.add(name)
                counts[cls] += 1
    for cls in counts:
        if cls not in classes:
            classes.append(cls)
    rows.append((stage, counts, total))

print("%-20s" % "stage" + "".join("%20s" % c for c in classes) + "%8s%8s" % ("new", "total"))
for stage, counts, total in rows:
    print("%-20s" % stage + "".join("%20d" % counts[c] for c in classes)
          + "%8d%8d" % (sum(counts.values()), total))
