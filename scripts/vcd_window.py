import sys

# Moves a dump that starts late to time 0 and ends it at its $dumpoff, so that activity counts
# over the dumped window alone and the unknown values written there are left out.
source, target = sys.argv[1], sys.argv[2]
offset = None
ended = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("$dumpoff"):
            ended = True
            break
        if line.startswith("#") and line[1:].strip().isdigit():
            time = int(line[1:])
            if offset is None:
                offset = time
            writer.write(f"#{time - offset}\n")
        else:
            writer.write(line)
if offset is None or not ended:
    sys.exit(f"vcd_window: {source} has no window ending in $dumpoff")
