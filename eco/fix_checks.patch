--- a/flow/check_floorplan.py
+++ b/flow/check_floorplan.py
@@ -30,12 +30,31 @@
     "aoi22": "AOI22x1_ASAP7_75t_R", "oai22": "OAI22x1_ASAP7_75t_R",
     "xor2": "XOR2x2_ASAP7_75t_R", "ao22": "AO22x1_ASAP7_75t_R",
 }
+SPARE_LOGIC = set(SPARE_CONTENTS) - {"flop", "hold", "tielo", "tiehi"}
 
 
 def unescape(name):
     return name.replace("\\", "")
 
 
+def read_changes(path):
+    """Spare cells that a metal fix's change list uses (named in its pin lines), and the place of each spare
+    flop that it puts into a chain: {flop: (chain, after, before)}."""
+    used, inserted = set(), {}
+    with open(path) as changes:
+        for number, line in enumerate(changes, 1):
+            if not line.strip() or line.startswith("#"):
+                continue
+            fields = line.rstrip("\n").split("\t")
+            if len(fields) != 6 or fields[0] not in ("pin", "chain") or (fields[0] == "chain" and not fields[1].isdigit()):
+                sys.exit(f"check_floorplan: {path}:{number}: not a change line")
+            if fields[0] == "pin" and SPARE.match(fields[1]):
+                used.add(fields[1])
+            if fields[0] == "chain":
+                inserted[fields[2]] = (int(fields[1]), fields[3], fields[4])
+    return used, inserted
+
+
 def lef_sizes(paths):
     sizes = {}
     for path in paths:
@@ -106,20 +125,24 @@
     found = {}
     for statement in statements:
         name = unescape(statement.split()[1])
-        found[name] = [(unescape(i), unescape(p)) for i, p in re.findall(r"\( (\S+) (\S+) \)", statement)]
+        # Terminals come before the first option, so that the points of a routed net are not taken for them
+        found[name] = [(unescape(i), unescape(p)) for i, p in re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])]
     return found
 
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched layout")
+    parser.add_argument("--def", dest="placed", required=True, help="placed and stitched layout, or a metal fix's final one")
     parser.add_argument("--scan-def", required=True, help="the scan netlist before placement, for utilization")
     parser.add_argument("--plan", required=True, help="the floorplan's plan (.json)")
     parser.add_argument("--settings", nargs="+", required=True, help="flow scripts that set the routing layers")
     parser.add_argument("--report", required=True)
     parser.add_argument("--utilization", nargs=2, type=float, default=UTILIZATION, metavar=("LEAST", "MOST"),
                         help="bounds of the scan netlist's utilization, as shares")
+    parser.add_argument("--changes", help="change list of a metal fix: the spare cells that it names may leave "
+                        "their ties and hold loops, and its chain lines place spare flops in chains")
     args = parser.parse_args()
+    used, inserted = read_changes(args.changes) if args.changes else (set(), {})
 
     failures = []
     lines = []
@@ -237,15 +260,17 @@
         for inst, pin in terminals:
             loads.setdefault(net, []).append((inst, pin))
     output_net = {inst: net for net, terminals in connections.items() for inst, pin in terminals if pin == "QN"}
-    flops = {n for n, c in cells.items() if c[0].startswith("SDF") and not SPARE.match(n)}
+    flops = {n for n, c in cells.items() if c[0].startswith("SDF") and (not SPARE.match(n) or n in inserted)}
     buffered = {n for n, c in cells.items() if c[0].startswith(("BUF", "HB", "INV"))}
     buffer_output = {inst: net for net, terminals in connections.items() for inst, pin in terminals if pin == "Y" and inst in buffered}
     lengths = []
     seen = set()
+    sequences = []
     for chain in range(CHAINS):
         net = next((n for n, t in connections.items() if ("PIN", f"scan_in[{chain}]") in t), None)
         length = 0
         ending = None
+        sequences.append([])
         while net is not None:
             # Follow the net through the buffers and inverter pairs that repair put on it
             tree, following, reaches_out = [net], [], False
@@ -265,12 +290,29 @@
                 ending = f"a loop at {flop}"
                 break
             seen.add(flop)
+            sequences[-1].append(flop)
             length += 1
             net = output_net.get(flop)
         lengths.append(length)
         judge(ending == "scan_out", f"chain {chain}: {length} flops from scan_in[{chain}] to {ending or 'nothing'}")
     judge(bool(lengths) and max(lengths) - min(lengths) <= 1, f"chains balanced, {min(lengths)} to {max(lengths)} flops")
     judge(seen == flops, f"{len(seen)} of {len(flops)} scan flops on a chain")
+    if args.changes:
+        misplaced = []
+        for flop, (chain, after, before) in sorted(inserted.items()):
+            where = next(((c, sequence.index(flop)) for c, sequence in enumerate(sequences) if flop in sequence), None)
+            if where is None:
+                misplaced.append(f"{flop} is on no chain")
+                continue
+            c, index = where
+            sequence = sequences[c]
+            found = (sequence[index - 1] if index > 0 else "scan_in",
+                     sequence[index + 1] if index + 1 < len(sequence) else "scan_out")
+            if c != chain or found != (after, before):
+                misplaced.append(f"{flop} lies in chain {c} between {found[0]} and {found[1]}, "
+                                 f"the change list puts it in chain {chain} between {after} and {before}")
+        judge(not misplaced, f"{len(inserted)} spare flops in the chains where the change list puts them"
+              + (f", but {len(misplaced)} are not: {misplaced[0]}" if misplaced else ""))
 
     # Spare clusters: count, contents and ties, clock and scan enable, and reach
     clusters = {}
@@ -285,6 +327,10 @@
              if found[cell][3] != "FIXED"]
     judge(not incomplete and not loose, f"every spare cluster holds {len(SPARE_CONTENTS)} fixed cells of its list"
           + (f", but {len(incomplete) + len(loose)} do not, such as {(incomplete + loose)[0]}" if incomplete or loose else ""))
+    if args.changes:
+        unknown = sorted((used | set(inserted)) - {name for name in cells if SPARE.match(name)})
+        judge(not unknown, f"the change list uses {len(used)} spare cells of the layout, {len(inserted)} flops among them in chains"
+              + (f", but {len(unknown)} are not in the layout, such as {unknown[0]}" if unknown else ""))
 
     directions = lef_pins(lefs)
     pin_net = {(inst, pin): net for net, terminals in connections.items() for inst, pin in terminals}
@@ -317,15 +363,37 @@
         if "flop" in found and "hold" in found:
             flop, hold = f"spare_{c}_flop", f"spare_{c}_hold"
             held, output = pin_net.get((hold, "Y")), pin_net.get((flop, "QN"))
-            if (held is None or output is None or pin_net.get((flop, "D")) != held or pin_net.get((flop, "SI")) != held
-                    or pin_net.get((hold, "A")) != output):
-                wiring.append(f"{flop} does not hold its value through {hold}")
+            # An unused flop's two nets carry its hold loop and nothing else.
+            if flop not in used and (held is None or output is None
+                                     or set(connections[held]) != {(hold, "Y"), (flop, "D"), (flop, "SI")}
+                                     or set(connections[output]) != {(flop, "QN"), (hold, "A")}):
+                wiring.append(f"{flop} does not hold its value through {hold} alone")
             if source(pin_net.get((flop, "CLK"))) != "clk":
                 wiring.append(f"{flop} is not clocked from clk")
             if source(pin_net.get((flop, "SE"))) != "scan_en":
                 wiring.append(f"{flop} scan enable is not scan_en")
     judge(not undriven, "every spare input pin has a driver" + (f", but {len(undriven)} have none, such as {undriven[0]}" if undriven else ""))
-    judge(not wiring, "every spare flop holds its value, on clk and scan_en" + (f", but {len(wiring)} do not: {wiring[0]}" if wiring else ""))
+    judge(not wiring, "every unused spare flop holds its value, and every spare flop is on clk and scan_en"
+          + (f", but {len(wiring)} do not: {wiring[0]}" if wiring else ""))
+
+    # Ties: each unused logic cell has its inputs on its cluster's tie-low net and its output open
+    untied = []
+    for c, found in sorted(clusters.items()):
+        low, tielo = f"spare_{c}_low", f"spare_{c}_tielo"
+        if "tielo" in found and tielo not in used and pin_net.get((tielo, "L")) != low:
+            untied.append(f"{tielo} does not drive {low}")
+        for cell, (master, *_) in found.items():
+            name = f"spare_{c}_{cell}"
+            if name in used or (cell not in SPARE_LOGIC and cell != "tiehi"):
+                continue
+            for pin, direction in directions.get(master, {}).items():
+                net = pin_net.get((name, pin))
+                if direction == "INPUT" and net != low:
+                    untied.append(f"{name}/{pin} is on {net}, not {low}")
+                if direction == "OUTPUT" and net is not None and connections[net] != [(name, pin)]:
+                    untied.append(f"{name}/{pin} drives {net}")
+    judge(not untied, "every unused spare gate is tied to its cluster's tie-low cell, its output open"
+          + (f", but {len(untied)} pins are not: {untied[0]}" if untied else ""))
 
     # Reach: from a register's centre to the centre of the box around a cluster's cells, in a straight line
     centres, on_macro = {}, []
--- a/tests/checks.mk
+++ b/tests/checks.mk
@@ -13,17 +13,24 @@
 PINS_REFERENCE ?= build/flow/main/8_finish.def
 PINS_REVISION ?= build/flow/revb/8_finish.def
 
-.PHONY: scan-check scan-check-final xprop-rtl xprop-check xprop-check-final targets-check pins-check verif-selftest
+.PHONY: scan-check scan-check-final xprop-rtl xprop-check xprop-check-final targets-check check-final pins-check \
+	verif-selftest
+
+# A metal fix names its final stage, its own chain file and its change list. The scan and floorplan
+# checks then accept the spare cells of the list where it puts them.
+FINAL ?= 8_finish
+CHAINS_FILE ?= $(BUILD)/5_place_chains.txt
+CHANGE_LIST ?=
 
 # Scan shift
-SCAN_CHECK = python3 -B tests/scan/scan_check.py --chains $(BUILD)/5_place_chains.txt \
-	--models $(CELL_MODELS) --macros $(MACRO_MODELS) --simulator $(SIMULATE)
+SCAN_CHECK = python3 -B tests/scan/scan_check.py --chains $(CHAINS_FILE) \
+	--models $(CELL_MODELS) --macros $(MACRO_MODELS) --simulator $(SIMULATE) $(if $(CHANGE_LIST),--changes $(CHANGE_LIST))
 
 scan-check: $(BUILD)/5_place.odb
 	$(SCAN_CHECK) --netlist $(BUILD)/5_place.v --out $(VERIF)/scan/5_place
 
-scan-check-final: $(BUILD)/8_finish.odb
-	$(SCAN_CHECK) --netlist $(BUILD)/8_finish.v --out $(VERIF)/scan/8_finish
+scan-check-final: $(BUILD)/$(FINAL).odb
+	$(SCAN_CHECK) --netlist $(BUILD)/$(FINAL).v --out $(VERIF)/scan/$(FINAL)
 
 # Four-state reset
 XPROP_RTL = python3 -B tests/xprop/xprop_check.py --models $(GATE_MODEL) --simulator $(SIMULATE)
@@ -39,16 +46,22 @@
 	$(XPROP_NETLIST) --netlist $(BUILD)/5_place.v --out $(VERIF)/xprop/5_place || status=1; \
 	exit $$status
 
-xprop-check-final: $(BUILD)/8_finish.odb
-	$(XPROP_NETLIST) --netlist $(BUILD)/8_finish.v --out $(VERIF)/xprop/8_finish
+xprop-check-final: $(BUILD)/$(FINAL).odb
+	$(XPROP_NETLIST) --netlist $(BUILD)/$(FINAL).v --out $(VERIF)/xprop/$(FINAL)
 
 # Targets that sign-off does not measure
-targets-check: $(BUILD)/8_finish.odb
+targets-check: $(BUILD)/$(FINAL).odb
 	@status=0; \
-	python3 -B tests/checks/slvt_share.py $(BUILD)/8_finish.def || status=1; \
-	python3 -B tests/checks/aspect_ratio.py $(BUILD)/8_finish.def || status=1; \
+	python3 -B tests/checks/slvt_share.py $(BUILD)/$(FINAL).def || status=1; \
+	python3 -B tests/checks/aspect_ratio.py $(BUILD)/$(FINAL).def || status=1; \
 	exit $$status
 
+# Floorplan check of a final layout, against the floorplan and scan netlist of the base revision in FIX_BASE
+check-final: $(BUILD)/$(FINAL).odb
+	python3 -B flow/check_floorplan.py --def $(BUILD)/$(FINAL).def --scan-def $(or $(FIX_BASE),$(BUILD))/4_scan.def \
+		--plan $(or $(FIX_BASE),$(BUILD))/2_floorplan_plan.json --settings flow/settings.tcl \
+		--report $(BUILD)/$(FINAL)_check.txt --utilization $(CHECK_UTILIZATION) $(if $(CHANGE_LIST),--changes $(CHANGE_LIST))
+
 pins-check:
 	python3 -B tests/checks/compare_pins.py $(PINS_REFERENCE) $(PINS_REVISION)
 
--- a/tests/scan/scan_check.py
+++ b/tests/scan/scan_check.py
@@ -33,8 +33,27 @@
     return chains
 
 
+def read_changes(path):
+    """Spare flops that a metal fix's change list puts into a chain: {flop: (chain, after, before)}."""
+    placed = {}
+    with open(path) as changes:
+        for number, line in enumerate(changes, 1):
+            fields = line.rstrip("\n").split("\t")
+            if not line.strip() or line.startswith("#"):
+                continue
+            if len(fields) != 6 or fields[0] not in ("pin", "chain"):
+                sys.exit(f"SCAN FAIL {path}:{number}: not a change line")
+            if fields[0] != "chain":
+                continue
+            chain, flop, after, before = fields[1:5]
+            if not chain.isdigit() or int(chain) >= CHAINS or not SPARE.match(flop) or flop in placed:
+                sys.exit(f"SCAN FAIL {path}:{number}: not a chain line of a spare flop, or the flop again")
+            placed[flop] = (int(chain), after, before)
+    return placed
+
+
 def read_scan_flops(path):
-    """Scan flops of the netlist. Spare flops (spare_NN_flop) hold their own value and are in no chain."""
+    """Scan flops of the netlist. Spare flops (spare_NN_flop) hold their own value unless a metal fix uses them."""
     flops, spares = set(), set()
     with open(path) as netlist:
         for line in netlist:
@@ -52,18 +71,20 @@
     parser.add_argument("--macros", nargs="+", required=True, help="simulation models of the macros")
     parser.add_argument("--simulator", required=True, help="wrapper script: KIND FILELIST TOP LOG [PLUSARG ...]")
     parser.add_argument("--out", required=True)
+    parser.add_argument("--changes", help="change list of a metal fix, whose chain lines place spare flops in chains")
     parser.add_argument("--timeout", type=int, default=1800)
     args = parser.parse_args()
 
     out = pathlib.Path(args.out)
     out.mkdir(parents=True, exist_ok=True)
-    for path in [args.netlist, args.chains, *args.models, *args.macros]:
+    for path in [args.netlist, args.chains, *args.models, *args.macros, *([args.changes] if args.changes else [])]:
         if not pathlib.Path(path).is_file():
             sys.exit(f"SCAN FAIL missing file {path}")
 
     # Chains against the netlist
     chains = read_chains(args.chains)
     flops, spares = read_scan_flops(args.netlist)
+    placed = read_changes(args.changes) if args.changes else {}
     listed = [name for chain in range(CHAINS) for name in chains[chain]]
     problems = []
     if len(listed) != len(set(listed)):
@@ -74,11 +95,28 @@
         problems.append(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")
     if unchained:
         problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
-    if set(listed) & spares:
-        problems.append(f"{len(set(listed) & spares)} spare flops in a chain")
+    chained = set(listed) & spares
+    if chained - set(placed):
+        problems.append(f"{len(chained - set(placed))} spare flops in a chain, first {sorted(chained - set(placed))[0]}")
+
+    # Spare flops of the change list, each between the two elements that its chain line names
+    for flop, (chain, after, before) in sorted(placed.items()):
+        if flop not in spares:
+            problems.append(f"{flop} of the change list is no spare flop of the netlist")
+            continue
+        if flop not in chains[chain]:
+            problems.append(f"{flop} is not in chain {chain}, where the change list puts it")
+            continue
+        names = chains[chain]
+        index = names.index(flop)
+        found = (names[index - 1] if index > 0 else "scan_in", names[index + 1] if index + 1 < len(names) else "scan_out")
+        if found != (after, before):
+            problems.append(f"{flop} lies between {found[0]} and {found[1]} in chain {chain}, "
+                            f"the change list puts it between {after} and {before}")
     for problem in problems:
         print(f"ERROR {problem}")
-    print(f"{len(flops)} scan flops in the netlist, {len(listed)} in {CHAINS} chains, {len(spares)} spare flops left out")
+    print(f"{len(flops)} scan flops in the netlist, {len(listed)} in {CHAINS} chains, "
+          f"{len(chained & set(placed))} spare flops chained by the change list, {len(spares - chained)} left out")
 
     # Every scan flop has only QN, so each one inverts the bit it passes on.
     with open(out / "chains.hex", "w") as description:
