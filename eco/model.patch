diff -ru a/model/mau_model.py b/model/mau_model.py
--- a/model/mau_model.py
+++ b/model/mau_model.py
@@ -53,6 +53,7 @@
 OP_ACTION = 4
 OP_ENTRY = 5
 OP_MONITOR = 6
+OP_READ = 7
 
 # Action word
 ACTION_WRITE = 1 << 0
@@ -83,6 +84,16 @@
         self.key = key
 
 
+class UnwrittenRead(Exception):
+    """A read-back of a row that nothing has written since power-up."""
+
+    def __init__(self, stage, bank, row):
+        super().__init__(f"stage {stage} bank {bank} row {row} read before any write")
+        self.stage = stage
+        self.bank = bank
+        self.row = row
+
+
 class Vector:
     """A header vector: data, pass index and flags."""
 
@@ -188,7 +199,7 @@
     def malformed(self):
         if self.magic != CONFIG_MAGIC:
             return True
-        if self.opcode > OP_MONITOR:
+        if self.opcode > OP_READ:
             return True
         if self.opcode in (OP_OFFSET, OP_SEED, OP_ACTION) and self.table >= TABLES:
             return True
@@ -246,6 +257,13 @@
         else:
             raise ValueError(f"opcode {fields.opcode} is not a stage command")
 
+    def read_back(self, fields, vector):
+        word = self.banks[fields.bank][fields.row]
+        if word is None:
+            raise UnwrittenRead(self.stage_id, fields.bank, fields.row)
+        vector.set_bits(32, 48, word >> 16)
+        vector.set_bits(80, 16, word & DATUM_MASK)
+
     # Lookup
 
     def keys(self, vector):
@@ -314,7 +332,10 @@
             fields = ConfigFields(vector)
             if fields.opcode in (OP_NOP, OP_MONITOR) or fields.stage != self.stage_id:
                 return vector
-            self.configure(fields)
+            if fields.opcode == OP_READ:
+                self.read_back(fields, vector)
+            else:
+                self.configure(fields)
             vector.flags |= FLAG_DONE
             return vector
         if vector.flags & FLAG_BYPASS:
@@ -469,13 +490,40 @@
     # Malformed vectors
     for command in (
         config_vector(OP_NOP, magic=0xC4),
-        config_vector(7),
+        config_vector(8),
+        config_vector(15, stage, bank=6),
+        config_vector(OP_READ, stage, bank=6, magic=0xC4),
         config_vector(OP_SEED, table=TABLES),
         config_vector(OP_OFFSET, value16=27),
         config_vector(OP_MAP, value16=3 << 4),
     ):
         reply, _ = mau.process(command)
         check(reply.flags & FLAG_ERROR and not reply.flags & FLAG_DONE, f"malformed {command!r}", failures)
+        check(reply.data == command.data, f"malformed {command!r} passes unchanged", failures)
+
+    # Read-back of the entry, from its own stage only
+    row = row_from_range(hash_key(key, 0x55AA), RANGE_HALF, 1)
+    state = [list(bank) for bank in mau.stages[stage].banks]
+    reply, passes = mau.process(config_vector(OP_READ, stage, bank=6, row=row, value48=KEY_MASK, value16=0x1234))
+    check(reply.get_bits(32, 48) == key and reply.get_bits(80, 16) == 0xBEEF, "read returns key and datum", failures)
+    check(reply.flags & FLAG_DONE and not reply.flags & FLAG_ERROR and passes == 1, "read done", failures)
+    check(mau.stages[stage].banks == state, "read changes no word", failures)
+    for other in range(STAGES):
+        if other != stage:
+            mau.process(config_vector(OP_ENTRY, other, bank=6, row=row, value48=0x1111 * (other + 1), value16=other))
+    command = config_vector(OP_READ, stage, pass_index=3, table=7, bank=6, row=row)
+    command.set_bits(96, 32, 0xDEADBEEF)
+    reply, _ = mau.process(command)
+    check(reply.get_bits(32, 48) == key and reply.get_bits(96, 32) == 0xDEADBEEF, "read by stage only", failures)
+    mau.process(config_vector(OP_ENTRY, stage, bank=6, row=row, value48=key ^ 1, value16=0x0BAD))
+    reply, _ = mau.process(config_vector(OP_READ, stage, bank=6, row=row))
+    check(reply.get_bits(32, 48) == key ^ 1 and reply.get_bits(80, 16) == 0x0BAD, "read behind a write", failures)
+    mau.process(config_vector(OP_ENTRY, stage, bank=6, row=row, value48=key, value16=0xBEEF))
+    try:
+        mau.process(config_vector(OP_READ, stage, bank=5, row=row))
+        check(False, "read of an unwritten row refused", failures)
+    except UnwrittenRead:
+        pass
 
     # Fourth-pass request
     for table in range(TABLES):
@@ -488,6 +536,8 @@
     mau.reset()
     check(mau.stages[1].banks[6][row_from_range(hash_key(key, 0x55AA), RANGE_HALF, 1)] is not None,
           "SRAM kept through reset", failures)
+    reply, _ = mau.process(config_vector(OP_READ, stage, bank=6, row=row))
+    check(reply.get_bits(32, 48) == key and reply.get_bits(80, 16) == 0xBEEF, "read after reset", failures)
     out, passes = mau.process(vector)
     check(out == mau.arbitrate(vector.copy()) and passes == 1, "settings cleared by reset", failures)
 
diff -ru a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -137,7 +137,7 @@
         self.record(OP_TABLES, m.TABLES)
         self.statistics = {"lookups": 0, "hit stages": 0, "one pass": 0, "two passes": 0,
                            "three passes": 0, "four passes": 0, "pass limit errors": 0, "drops": 0,
-                           "commands done": 0, "malformed": 0}
+                           "commands done": 0, "malformed": 0, "reads": 0}
 
     # Records
 
@@ -263,6 +263,8 @@
         if vector.flags & m.FLAG_CONFIG:
             statistics["commands done"] += repeat * bool(out.flags & m.FLAG_DONE)
             statistics["malformed"] += repeat * bool(out.flags & m.FLAG_ERROR)
+            read = m.ConfigFields(vector).opcode == m.OP_READ and out.flags & m.FLAG_DONE
+            statistics["reads"] += repeat * bool(read)
             return
         statistics["lookups"] += repeat
         statistics["hit stages"] += repeat * bin(out.flags & m.FLAG_HITS).count("1")
@@ -364,6 +366,20 @@
         vector = m.config_vector(m.OP_MONITOR, stage=self.rng.randrange(4))
         return self.send(vector, mask=mask)
 
+    def read(self, stage, bank, row, opcode=m.OP_READ, magic=m.CONFIG_MAGIC, flags=0, fill=False, model=None):
+        """A read-back command with noise in every field that it does not use; returns request and reply."""
+        rng = self.rng
+        vector = m.config_vector(opcode, stage, rng.randrange(m.PASSES), rng.randrange(8), bank, row,
+                                 rng.getrandbits(48), rng.getrandbits(16), magic)
+        vector.set_bits(19, 1, rng.getrandbits(1))
+        vector.set_bits(23, 1, rng.getrandbits(1))
+        vector.set_bits(96, 160, rng.getrandbits(160))
+        vector.flags |= flags
+        vector.pass_index = rng.randrange(4)
+        out, _ = self.send(vector, fill=fill, model=model)
+        vector.set_halfword(ID_HALFWORD, out.halfword(ID_HALFWORD))
+        return vector, out
+
     # Entries for planned hits
 
     def place(self, stage_id, pass_index, table, key):
@@ -1281,7 +1297,7 @@
     malformed = []
     for magic in (0x00, 0xC4, 0xC7, 0x45, 0xFF, 0xD5):
         malformed.append(dict(opcode=m.OP_MAP, stage=0, bank=0, value16=map_value(0), magic=magic))
-    for opcode in range(7, 16):
+    for opcode in range(m.OP_READ + 1, 16):
         malformed.append(dict(opcode=opcode, stage=opcode % 4))
     for table in range(m.TABLES, 8):
         malformed.append(dict(opcode=m.OP_OFFSET, stage=0, table=table, value16=1))
@@ -1613,6 +1629,265 @@
     return program
 
 
+def written_ranges(program):
+    """True when every row that a lookup can reach holds a word that this case wrote."""
+    for settings in program.model.stages:
+        for pass_index in range(m.PASSES):
+            for bank, entry in enumerate(settings.maps[pass_index]):
+                if not entry.used():
+                    continue
+                size = m.ROWS >> entry.size
+                first = m.row_from_range(0, entry.size, entry.base)
+                if any(settings.banks[bank][row] is None for row in range(first, first + size)):
+                    return False
+    return True
+
+
+def test_readback():
+    program = Program("readback", 1313)
+    rng = program.rng
+    program.watchdog(20000)
+    words = {}
+    sections = []
+
+    def section(label):
+        program.say(label)
+        sections.append((label, program.next_id))
+
+    def write(place, word):
+        stage, bank, row = place
+        words[place] = word
+        program.entry(stage, bank, row, word >> 16, word & m.DATUM_MASK)
+
+    def read(place, **options):
+        request, out = program.read(*place, **options)
+        assert out.flags & m.FLAG_DONE and not out.flags & m.FLAG_ERROR
+        assert out.get_bits(32, 48) == words[place] >> 16 and out.get_bits(80, 16) == words[place] & m.DATUM_MASK
+        assert out.data >> 96 == request.data >> 96
+        return out
+
+    def refused(place, **options):
+        request, out = program.read(*place, **options)
+        assert out.flags & m.FLAG_ERROR and not out.flags & m.FLAG_DONE
+        assert out.data == request.data
+
+    # Offer a vector at once, for the power-up check of a run of this case alone. After another
+    # case, the reset clears that case's settings; its words stay in the SRAMs, so only rows
+    # written here are read, and lookups reach only ranges written here.
+    section("reset before read-back")
+    program.send(packet(rng, flags=m.FLAG_BYPASS))
+    program.barrier()
+    program.reset(3)
+
+    # Rows 0, 255 and each single bit, so that an address bit stuck either way mixes two words
+    section("every bank of every stage")
+    rows = [0] + [1 << bit for bit in range(8)] + [0xFF]
+    for row in rows:
+        for stage in range(4):
+            for bank in range(m.BANKS):
+                words[(stage, bank, row)] = rng.getrandbits(64)
+    words[(0, 0, 0xFF)] = (1 << 64) - 1
+    words[(3, 7, 0)] = 0
+    for place, word in list(words.items()):
+        write(place, word)
+    places = sorted(words)
+    order = list(places)
+    rng.shuffle(order)
+    for place in order:
+        read(place)
+
+    # Reads right ahead of and right behind entry writes to one row, and beside them
+    section("reads beside entry writes")
+    for mode in ((READY_HIGH,), (READY_RANDOM, 50)):
+        program.ready(*mode)
+        for _ in range(6):
+            place = rng.choice(places)
+            read(place)
+            write(place, rng.getrandbits(64))
+            read(place)
+
+            place = rng.choice(places)
+            write(place, rng.getrandbits(64))
+            read(place)
+            write(place, rng.getrandbits(64))
+            read(place)
+
+            place = rng.choice(places)
+            read(place)
+            write(place, rng.getrandbits(64))
+            write(place, rng.getrandbits(64))
+            read(place)
+
+            place = rng.choice(places)
+            stage, bank, row = place
+            write(place, rng.getrandbits(64))
+            read((stage, bank ^ 1, row))
+            read((stage ^ 1, bank, row))
+            read((stage, bank, rng.choice([other for other in rows if other != row])))
+            read(place)
+    program.ready(READY_HIGH)
+
+    # Words written before a reset read back after it
+    section("words kept through resets")
+    fresh = [(stage, bank, row) for stage in range(4) for bank in range(m.BANKS) for row in (0x33, 0xCC)]
+    for place in fresh:
+        write(place, rng.getrandbits(64))
+    places = sorted(words)
+    for edges in (1, 5):
+        program.barrier()
+        program.reset(edges)
+        order = rng.sample(places, 40) + fresh[edges::4]
+        for place in order:
+            read(place)
+
+    # Reset while the stages hold reads; a read either leaves whole or is lost
+    program.say("reset with reads held inside")
+    program.barrier()
+    program.ready(READY_HELD, 200)
+    after = copy.deepcopy(program.model)
+    after.reset()
+    for _ in range(60):
+        place = rng.choice(places)
+        request, out = program.read(*place, fill=True, model=after)
+        assert out.get_bits(32, 48) == words[place] >> 16
+    program.wait_cycles(120)
+    program.reset(2, immediate=True)
+    for place in rng.sample(places, 24):
+        read(place)
+
+    # Wrong magic and opcodes above 7 read nothing; the row is read properly right behind
+    section("malformed reads")
+    program.barrier()
+    targets = rng.sample(places, 24)
+    for index, magic in enumerate((0x00, 0xC4, 0xC7, 0x45, 0xD5, 0x3A, 0xFF, 0x5C)):
+        refused(targets[index], magic=magic)
+        read(targets[index])
+    for opcode in range(m.OP_READ + 1, 16):
+        for place in (targets[opcode], rng.choice(places)):
+            refused(place, opcode=opcode)
+            read(place)
+
+    section("reads with odd flags")
+    for flags in (m.FLAG_RESUBMIT, 0xF << m.FLAG_HIT_BASE, m.FLAG_DROP, 1 << 6, 1 << 7, 1 << 12, 1 << 13,
+                  m.FLAG_DROP | m.FLAG_RESUBMIT):
+        for _ in range(2):
+            read(rng.choice(places), flags=flags)
+
+    # One table in pass 0 of each stage on a quarter of one bank; every row of the quarter is
+    # written here before the map names it, so no lookup reaches a word of another case
+    section("lookups among reads")
+    program.barrier()
+    banks = [1, 3, 4, 6]
+    offsets = [1, 4, 18, 24]
+    halfwords = [5, 6, 7, 15]
+    flows = [flow_data(rng, 32) for _ in range(24)]
+    reached = []
+    for stage in range(4):
+        table = (stage + 2) % m.TABLES
+        seed = random_key(rng)
+        program.offset(stage, 0, table, offsets[stage])
+        program.seed(stage, 0, table, seed)
+        program.action(stage, 0, table, action_word(write=halfwords[stage]))
+        real = {}
+        for flow in flows[:18]:
+            key = m.extract_key(flow, offsets[stage])
+            real.setdefault(m.row_from_range(m.hash_key(key, seed), m.RANGE_QUARTER, stage), key)
+        for row in range(64 * stage, 64 * stage + 64):
+            key = real.get(row)
+            while key is None:
+                key = random_key(rng)
+                if m.row_from_range(m.hash_key(key, seed), m.RANGE_QUARTER, stage) == row:
+                    key = None
+            place = (stage, banks[stage], row)
+            write(place, (key << 16) | rng.getrandbits(16))
+            reached.append(place)
+        program.map_bank(stage, 0, banks[stage], table, m.RANGE_QUARTER, stage)
+    program.barrier()
+    assert written_ranges(program)
+    places = sorted(words)
+
+    def lookup_row(flow, stage):
+        settings = program.model.stages[stage]
+        key = m.extract_key(flow, offsets[stage])
+        return (stage, banks[stage], settings.row_of(0, banks[stage], key)), key
+
+    for label, mode in (("ready high", (READY_HIGH,)), ("random ready", (READY_RANDOM, 55)),
+                        ("bursts", (READY_BURSTS, 5, 5))):
+        program.say(f"lookups and reads, {label}")
+        program.ready(*mode)
+        for _ in range(60):
+            choice = rng.random()
+            flow = rng.choice(flows)
+            stage = rng.randrange(4)
+            place, key = lookup_row(flow, stage)
+            if choice < 0.35:
+                program.send(packet(rng, data=flow))
+            elif choice < 0.6:
+                read(rng.choice(reached if rng.random() < 0.7 else places))
+            elif choice < 0.8:
+                program.send(packet(rng, data=flow))
+                read(place)
+                program.send(packet(rng, data=flow))
+            else:
+                read(place)
+                if words[place] >> 16 == key:
+                    write(place, (key << 16) | rng.getrandbits(16))
+                else:
+                    write(place, words[place] ^ rng.getrandbits(16))
+                program.send(packet(rng, data=flow))
+                read(place)
+        assert written_ranges(program)
+    program.ready(READY_HIGH)
+    assert program.statistics["hit stages"] > 0
+
+    section("last reads")
+    for place in rng.sample(reached, 32) + rng.sample(places, 16):
+        read(place)
+
+    # A block of reads, lookups and entry writes that it undoes, held at every rank of every stage.
+    # It comes last: the calls take IDs beyond the expected table, and no later vector may.
+    section("reads held in the stages")
+    program.barrier()
+    program.begin_block()
+    sequences = []
+    for stage in range(4):
+        own = [place for place in reached if place[0] == stage]
+        first, second, changed = rng.sample(own, 3)
+        kept = words[changed]
+        sequence = [("read", first), ("read", second), ("write", changed, kept ^ rng.getrandbits(64)),
+                    ("read", changed), ("read", first), ("write", changed, kept), ("read", changed), ("read", second)]
+        sequences.append(sequence)
+    for step in range(len(sequences[0])):
+        for stage in range(4):
+            action = sequences[stage][step]
+            if action[0] == "write":
+                write(action[1], action[2])
+            else:
+                read(action[1])
+        program.send(packet(rng, data=rng.choice(flows)))
+    block = program.end_block()
+    for length in (2, 8, 24):
+        program.say(f"hold of {length} swept")
+        for delay in range(0, 48, 1 if length == 24 else 4):
+            program.barrier()
+            program.call(block, 1)
+            program.wait_cycles(delay)
+            program.ready(READY_HELD, length)
+    program.barrier()
+    program.say("random holds")
+    program.ready(READY_BURSTS, 6, 4)
+    program.call(block, 8)
+    program.ready(READY_ONE_LOW, 2)
+    program.call(block, 4)
+    program.ready(READY_HIGH)
+    program.finish()
+
+    sections.append(("end", program.next_id))
+    for (label, first), (_, last) in zip(sections, sections[1:]):
+        print(f"  {label}: {last - first} vectors")
+    return program
+
+
 TESTS = {
     "workload": test_workload,
     "stalls": test_stalls,
@@ -1626,6 +1901,7 @@
     "random": test_random,
     "settings": test_settings,
     "queue_limit": test_queue_limit,
+    "readback": test_readback,
 }
 
 
