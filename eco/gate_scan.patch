--- a/tests/gate/scan_chains.py
+++ b/tests/gate/scan_chains.py
@@ -11,6 +11,7 @@
 TOKEN = re.compile(r"\\\S+|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
 BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
 INVERTER = re.compile(r"^(INV|CKINV)")
+AND = re.compile(r"^AND2")
 FLOP = re.compile(r"^SDF")
 LATCH = re.compile(r"^DLL")
 
@@ -188,6 +189,8 @@
         self.loads = {}
         self.pins = {}
         self.drives = {}
+        self.drivers = {}
+        self.inputs = {}
         for master, instance, pins in module.instances:
             if master == TILE:
                 driven = {pin for pin, direction in tile_ports.items() if direction == "output"}
@@ -204,6 +207,9 @@
                     self.pins[(instance, name)] = bit
                     if pin not in driven:
                         self.loads.setdefault(self.find(bit), []).append((master, instance, name))
+                        self.inputs.setdefault(instance, []).append(name)
+                    elif master != TILE:
+                        self.drivers[self.find(bit)] = (master, instance)
 
     def find(self, net):
         root = net
@@ -217,33 +223,58 @@
         if first != second:
             self.parent[first] = second
 
+    def from_port(self, net, port):
+        """Tells whether a net is the port or a buffered copy of it."""
+        root = self.find(net)
+        inversions = 0
+        while root != self.find(port):
+            if root not in self.drivers:
+                return False
+            master, instance = self.drivers[root]
+            if INVERTER.match(master):
+                inversions += 1
+            elif not BUFFER.match(master):
+                return False
+            if (instance, "A") not in self.pins:
+                return False
+            root = self.find(self.pins[(instance, "A")])
+        return inversions % 2 == 0
+
     def next_stage(self, net, port_roots):
-        """Follows buffers and inverters to the next chain element."""
+        """Follows buffers, inverters and scan_en gates to the next chain element."""
         found = []
-        frontier = [(net, 0)]
+        frontier = [(net, 0, 0)]
         seen = set()
         while frontier:
-            current, inversions = frontier.pop()
+            current, inversions, gates = frontier.pop()
             root = self.find(current)
             if root in seen:
                 continue
             seen.add(root)
             if root in port_roots:
-                found.append(("port", port_roots[root], None, inversions))
+                found.append(("port", port_roots[root], None, inversions, gates))
             for master, instance, pin in self.loads.get(root, []):
                 if master == TILE:
                     if pin.startswith("scan_in["):
-                        found.append(("tile", instance, pin, inversions))
+                        found.append(("tile", instance, pin, inversions, gates))
                 elif FLOP.match(master):
                     if pin == "SI":
-                        found.append(("flop", instance, None, inversions))
+                        found.append(("flop", instance, None, inversions, gates))
                 elif LATCH.match(master):
                     if pin == "D":
-                        found.append(("latch", instance, None, inversions))
+                        found.append(("latch", instance, None, inversions, gates))
                 elif BUFFER.match(master) or INVERTER.match(master):
                     output = self.pins.get((instance, self.drives[master][0]))
                     if output is not None:
-                        frontier.append((output, inversions + (1 if INVERTER.match(master) else 0)))
+                        frontier.append((output, inversions + (1 if INVERTER.match(master) else 0), gates))
+                elif AND.match(master):
+                    # An AND2 passes the chain in shift mode only when its
+                    # other input is scan_en, inverted an even number of times.
+                    others = [other for other in self.inputs[instance] if other != pin]
+                    output = self.pins.get((instance, self.drives[master][0]))
+                    if output is not None and all(self.from_port(self.pins[(instance, other)], "scan_en")
+                                                  for other in others):
+                        frontier.append((output, inversions, gates + 1))
         return found
 
 
@@ -269,12 +300,13 @@
         net = "scan_in[%d]" % chain
         length = 0
         inversions = 0
+        gates = 0
         flops = []
         latches = 0
         problem = None
+        where = "scan_in[%d]" % chain
         while True:
             stages = graph.next_stage(net, port_roots) if net is not None else []
-            where = flops[-1] if flops else "scan_in[%d]" % chain
             if not stages:
                 problem = "chain ends after %s" % where
                 break
@@ -282,8 +314,9 @@
                 targets = ["scan_out[%d]" % stage[1] if stage[0] == "port" else stage[1] for stage in stages]
                 problem = "chain forks after %s into %s" % (where, ", ".join(targets[:4]))
                 break
-            kind, name, detail, buffer_inversions = stages[0]
+            kind, name, detail, buffer_inversions, stage_gates = stages[0]
             inversions += buffer_inversions
+            gates += stage_gates
             if kind == "port":
                 if name != chain:
                     problem = "chain reaches scan_out[%d]" % name
@@ -293,6 +326,7 @@
                 problem = "chain meets %s a second time" % name
                 break
             visited.add(element)
+            where = name
             if kind == "flop":
                 length += 1
                 inversions += 1
@@ -313,7 +347,7 @@
                 length += tile_length
                 inversions += tile_inversions
                 net = graph.pins.get((name, "scan_out[%d]" % index))
-        results.append({"length": length, "inversions": inversions, "flops": flops,
+        results.append({"length": length, "inversions": inversions, "gates": gates, "flops": flops,
                         "latches": latches, "problem": problem})
 
     stitched = sum(len(result["flops"]) for result in results)
@@ -327,8 +361,11 @@
             print("trace %s chain %d: %s" % (level, chain, result["problem"]))
             failed = True
         else:
-            print("trace %s chain %d: %d flops, %d lockup latches at this level, %d inversions" %
-                  (level, chain, result["length"], result["latches"], result["inversions"]))
+            gated = ""
+            if result["gates"]:
+                gated = ", %d scan_en gate%s" % (result["gates"], "s" if result["gates"] > 1 else "")
+            print("trace %s chain %d: %d flops, %d lockup latches at this level, %d inversions%s" %
+                  (level, chain, result["length"], result["latches"], result["inversions"], gated))
     if unchained:
         print("trace %s: %d scan flops are on no chain" % (level, unchained))
         failed = True
