"""Reads the snapshots that runs/r29_register_bits.tcl writes and prints, for each bit of the
traced registers, the first pass after which no flip-flop drives it, and what
the bit then is: a constant, a net that another register's flip-flop drives
(merged), or a net that no flip-flop drives (removed as unread)."""
import json
import sys
TARGETS = {"bgs_lane": ["blend_sum", "vertical_sum", "blend_carry", "vertical_carry"],
           "bgs_mapper_span": ["limit_x", "limit_y", "step3_x", "step3_y", "base_x", "step_x"]}
snaps = [l.split(" ", 1) for l in open("snaps.txt").read().splitlines()]
state = {}
for num, label in snaps:
    d = json.load(open("snap_%02d.json" % int(num)))
    for mod, regs in TARGETS.items():
        m = d["modules"].get(mod)
        if m is None:
            continue
        ffq = {}
        for cname, c in m["cells"].items():
            t = c["type"]
            if "dff" in t.lower() or "df" in t.split("__")[-1][:3]:
                for b in c["connections"].get("Q", []):
                    ffq[b] = cname
        names = {}
        for wn, w in m["netnames"].items():
            for i, b in enumerate(w["bits"]):
                names.setdefault(b, []).append((wn, i + w.get("offset", 0)))
        for r in regs:
            w = m["netnames"].get(r)
            if w is not None:
                bits = [(i + w.get("offset", 0), b) for i, b in enumerate(w["bits"])]
            else:
                # after splitnets each bit is a wire of its own, named r[i]
                bits = [(int(n[len(r) + 1:-1]), x["bits"][0]) for n, x in m["netnames"].items()
                        if n.startswith(r + "[") and n[len(r) + 1:-1].isdigit()]
                if not bits:
                    sys.exit("register %s not found in module %s after '%s'" % (r, mod, label))
            for i, b in bits:
                key = (mod, r, i)
                if key in state:
                    continue
                if b in ("0", "1", "x"):
                    state[key] = (label, "constant " + b)
                elif b not in ffq:
                    state[key] = (label, "no flip-flop drives it")
                else:
                    own = [n for n in names.get(b, []) if n[0] == r and n[1] != i]
                    if own:
                        state[key] = (label, "merged with " + ", ".join("%s[%d]" % n for n in own))
for key in sorted(state):
    print("%s.%s[%d]\t%s\t%s" % (key[0], key[1], key[2], state[key][0], state[key][1]))
