Kanjiroba-MAU interface specification
=====================================

Kanjiroba-MAU takes header vectors from the parser on its west edge, runs them
through four match-action stages, and hands them to the deparser on its east
edge. A vector whose actions ask for another pass goes back to stage 1 through
the resubmit queue, so the four stages run a program of up to sixteen logical
stages in four passes. Configuration travels in-band, in vectors of its own.
This document states what you see at every port and register of both levels,
and is the reference that the testbench, the reference model and the RTL are
written from. All behaviour is at rising edges of ``clk``.

Vectors and links
-----------------

A vector is 272 bits: 256 bits of data, a 2-bit pass index and 14 flag bits.
Byte ``b`` of the data is ``data[8*b+7:8*b]`` and halfword ``h`` is
``data[16*h+15:16*h]``. Multi-byte fields are little-endian.

Every link (block input, stage to stage, block output) uses valid and ready.
A transfer happens at each rising edge at which both are high. The sender
holds a vector stable while valid is high and ready is low, and never lowers
valid before the transfer. Ready may rise and fall freely.

.. list-table:: Flag bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``config``
     - the vector is a configuration vector
   * - 1
     - ``resubmit``
     - another pass is requested
   * - 2
     - ``drop``
     - the deparser is to drop the packet
   * - 3
     - ``error``
     - a malformed configuration vector, or a resubmit asked for in pass 3
   * - 4
     - ``bypass``
     - the stages do no lookup and no action for this vector
   * - 5
     - ``done``
     - a configuration vector has been carried out
   * - 8 to 11
     - ``hit``
     - bit ``8+s`` is set by stage ``s`` (``stage_id``) when any of its
       tables hit in the latest pass
   * - 6, 7, 12, 13
     - reserved
     - passed through unchanged

Ports
-----

.. list-table:: ``mau_top`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - S
     - the only clock
   * - ``rst_n``
     - in
     - 1
     - S
     - reset, active low, asynchronous at the pin
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1, 1
     - W
     - vector link from the parser
   * - ``in_data``, ``in_pass``, ``in_flags``
     - in
     - 256, 2, 14
     - W
     - vector from the parser
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1, 1
     - E
     - vector link to the deparser
   * - ``out_data``, ``out_pass``, ``out_flags``
     - out
     - 256, 2, 14
     - E
     - vector to the deparser
   * - ``scan_en``
     - in
     - 1
     - S
     - shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - S
     - scan chains 0 to 15

``mau_stage`` has the same vector ports, ``clk``, ``scan_en``, three scan
chains (``scan_in[2:0]``, ``scan_out[2:0]``), ``rst_n`` (a synchronous,
active-low reset that the top drives from a flip-flop) and ``stage_id[1:0]``,
which the top ties to 0 for ``u_stage1`` through 3 for ``u_stage4``.

Every output port is driven by a flip-flop, through at most the reset gate
of ``in_ready`` and ``out_valid``. Every input port feeds flip-flops through
buffers only, with three exceptions: ``out_ready`` also enters the pop of the
output skid, ``in_data`` reaches the input skid's head register through a
2:1 multiplexer, and ``in_valid`` enters the skid's load enables. ``scan_en``
gates the SRAM enables directly. The RTL ties ``scan_out`` low. Scan chains are stitched after
placement.

Stage pipeline
--------------

A stage has eight register ranks. A vector transferred at the input port at
the edge that ends cycle ``n`` is presented at the output port in cycle
``n+8`` while the stage does not stall.

.. list-table:: Stage ranks
   :header-rows: 1

   * - Rank
     - Unit
     - Registers
   * - 1
     - input skid
     - two entries; drives ``in_ready``
   * - 2
     - key extractor
     - vector, one 48-bit key for each table
   * - 3
     - hash units
     - vector, keys, one 8-bit hash for each table, the bank selects read
       from the pass's map
   * - 4
     - bank crossbar
     - the SRAMs' own input registers; vector, keys and bank selects
   * - 5
     - SRAM read and way compare
     - vector (bits 95 to 32 take a read's word), a hit bit and the 16-bit
       datum of each bank
   * - 6
     - hit select
     - vector, a hit bit and the datum of each table
   * - 7
     - action unit
     - the written vector
   * - 8
     - output skid
     - two entries; drives ``out_valid`` and the output vector

Key extractor
~~~~~~~~~~~~~

For pass ``p`` and table ``t`` the key is the six bytes of the vector from
byte ``offset[p][t]`` upwards: ``key[7:0]`` is byte ``offset``, ``key[47:40]``
is byte ``offset+5``. Offsets run from 0 to 26.

Hash units
~~~~~~~~~~

With ``x = key ^ seed[p][t]`` (48 bits) and ``x_i = x[8*i+7:8*i]``, the hash
is the exclusive OR of ``x_i`` rotated left by ``i`` bits, for ``i`` from 0
to 5. It is 8 bits wide.

Maps and the bank crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the eight banks has, for each pass, a map entry: a table, a range
size and a range base. A table number of ``TABLES`` or more means the bank
is unused in that pass. The SRAM row of a lookup is:

.. list-table:: Row from the range
   :header-rows: 1

   * - Size
     - Range
     - Row
   * - 0
     - all 256 rows
     - ``hash[7:0]``
   * - 1
     - half
     - ``{base[0], hash[6:0]}``
   * - 2
     - quarter
     - ``{base[1:0], hash[5:0]}``

A bank word holds ``{key[47:0], datum[15:0]}`` (key in bits 63 to 16). Two
passes that share a bank see each other's rows only if the control plane
gives them overlapping ranges.

Way compare and hit select
~~~~~~~~~~~~~~~~~~~~~~~~~~

Bank ``b`` hits when it is mapped to a table in the vector's pass and its
word's key equals that table's key. Table ``t`` hits when any bank mapped to
it hits. Its datum is that of the lowest-numbered hitting bank. Vectors with
``config`` or ``bypass`` set make no lookup and never hit.

A row is empty when the key it holds does not lead to that row under the
seed and range of every pass that maps the bank. Such a row never hits. You
must write every row of a range, with real entries or empty ones, before you
map the range, because a row of zeros holds key 0 and is found by any vector
whose key is 0 and hashes to it. Entries kept through a reset are live again
as soon as a map names their bank.

Action unit
~~~~~~~~~~~

Each table has, for each pass, an action word:

.. list-table:: Action word (``value16`` of the action command)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``write``
     - on a hit, write the datum into the vector
   * - 7:4
     - ``halfword``
     - the halfword written
   * - 8
     - ``carry``
     - on a hit, write the carried key
   * - 9, 10
     - ``resubmit_hit``, ``resubmit_miss``
     - request another pass on a hit, on a miss
   * - 11, 12
     - ``drop_hit``, ``drop_miss``
     - request a drop on a hit, on a miss

Datum writes are applied in table order, so a higher-numbered table wins a
halfword that two tables write. Then the lowest-numbered table that hits and
has ``carry`` set writes the carried key ``{datum, key[31:0]}`` into bytes 26
to 31, where the next pass can extract it with offset 26. A stage ORs its
resubmit and drop requests into the flags and never clears them, and sets its
``hit`` bit when any table hits.

Stalls
~~~~~~

``in_ready`` and the stage's advance signal are flip-flops. Each is loaded
from the next state of the skid that it guards, high when that skid will hold
at most one vector, so the input skid and output skid never overflow and a
stage with ``out_ready`` high moves one vector per cycle. Advance is the
output skid's ready flip-flop, so the whole stage holds while the output skid
holds two vectors, even when rank 7 is empty. A vector that waits in the
input skid's second entry spends 9 cycles in the stage, which is the bound. While advance is low the whole stage holds. Its pipeline registers are
clock-gated by advance and by their valid bits. Each SRAM's clock is gated
by that SRAM's own enable. While the stage holds after a read, each bank repeats the read
that it last took, so the read data stays that of the held vector. While it
holds after a table write, the bank's enable and write enable stay low, so
the write is never repeated with another slot's datum.

Configuration
-------------

A configuration vector has ``config`` set. It takes one slot, makes no
lookup, and passes every stage to the output, where it leaves as the reply.

.. list-table:: Configuration vector fields
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - magic, ``0xC5``
   * - 11:8
     - opcode
   * - 13:12
     - stage
   * - 15:14
     - pass
   * - 18:16
     - table
   * - 22:20
     - bank
   * - 31:24
     - row
   * - 79:32
     - ``value48``: seed or key
   * - 95:80
     - ``value16``: offset (``value16[4:0]``), map entry, action word or datum
   * - 111:96
     - reply: thermal reading
   * - 127:112
     - reply: voltage reading

.. list-table:: Opcodes
   :header-rows: 1

   * - Code
     - Command
     - Effect
   * - 0
     - nop
     - none; ``done`` is set at the top
   * - 1
     - offset
     - ``offset[pass][table] = value16[4:0]``
   * - 2
     - seed
     - ``seed[pass][table] = value48``
   * - 3
     - map
     - map entry of ``bank`` in ``pass``: table ``value16[2:0]``, size
       ``value16[5:4]``, base ``value16[9:8]``
   * - 4
     - action
     - ``action[pass][table] = value16[12:0]``
   * - 5
     - entry
     - word ``row`` of ``bank`` is written with ``{value48, value16}``
   * - 6
     - monitor
     - the top writes both monitor readings into the reply and sets ``done``
   * - 7
     - read
     - word ``row`` of ``bank`` is returned in the reply: ``value48`` takes the
       word's key (bits 63 to 16) and ``value16`` its datum (bits 15 to 0)
       (release 1.1)

Bits that an opcode does not name are ignored, by the decoder's checks too.

A reading in the reply is ``{valid, 3'b0, code[11:0]}``. The top's
configuration decoder checks each configuration vector before it enters stage
1. A vector is malformed when its magic is wrong, its opcode is above 7, its
table is ``TABLES`` or more (offset, seed and action), its offset
(``value16[4:0]``) is above 26, or its map size is 3. A malformed vector
gets ``error`` and is ignored by every stage. A well-formed command for stage ``s`` is carried out by the
stage whose ``stage_id`` is ``s``, which sets ``done`` at rank 7 (opcodes 1
to 5 and 7). Other stages pass it unchanged. The table check applies to
opcodes 1, 2 and 4, the offset check to opcode 1 and the size check to opcode
3. The decoder sets ``done`` only in well-formed vectors, and writes the
readings only into well-formed monitor commands (opcode 6). A reading that is not valid reads as
zero, and a reply carries readings at least 2 cycles old. The decoder clears
``resubmit`` on every configuration vector, and configuration vectors never
set it, so they never return. The decoder judges the fields alone, so a nop or
monitor command that arrives with ``error`` set still gets ``done``, and
opcode 6 its readings.

Stages raise flags and never clear them, so a ``done`` or ``drop`` that a
configuration vector brings in stays set. A configuration vector never hits,
so stages never set its ``drop`` or ``hit`` bits. A configuration vector that
arrives with ``error`` set is ignored by every stage, even when its fields are
well formed. A data vector with ``error`` set is looked up and acted on like
any other.
``bypass`` does not stop a configuration command.

Each setting is stored at the rank that reads it, and a configuration vector
writes it as it passes that rank: offsets at rank 2, seeds and maps at rank
3, actions at rank 7, and table entries at rank 4, in the vector's own SRAM
slot. The bank selects read from the map at rank 3 travel with the vector to
the way compare and hit select. So a vector ahead of a
configuration vector sees the old setting at every rank, and a vector behind
it sees the new one. A lookup and a table write can never meet on one bank in
one cycle.

Table read-back
~~~~~~~~~~~~~~~

Release 1.1 adds opcode 7, so that software can check the words that it
wrote into the banks, for example after a reset or an error. The stage reads
word ``row`` of ``bank`` in the vector's own SRAM slot at rank 4, where an
entry command would write it. The word comes out of the SRAM in the next
cycle and is written into bits 95 to 32 of the vector as it enters rank 5, in
the format that opcode 5 takes: the key (word bits 63 to 16) into ``value48``
and the datum (word bits 15 to 0) into ``value16``. Rank 7 sets ``done``. A
read takes one slot like any other vector and does not stall the stage.

The reply of a read is the command with these changes:

.. list-table:: Reply of a read (opcode 7)
   :header-rows: 1

   * - Bits
     - Value
   * - 31:0, 127:96, 255:128, pass index
     - as sent
   * - 79:32 (``value48``)
     - the word's key, word bits 63 to 16
   * - 95:80 (``value16``)
     - the word's datum, word bits 15 to 0
   * - ``done``
     - set
   * - other flags
     - as sent, with ``resubmit`` and the ``hit`` bits cleared by pass
       arbitration

A read follows the slot rule of table entries. A read behind an entry
command for the same row returns the new word, and a read ahead of it returns
the old word. A read that is held at rank 4 while the stage holds returns the
word of its own slot, because the bank repeats the read while the stage
holds, as it does for a lookup. At rank 5 and later the word is held in the
vector register. Read-back changes no setting, map entry or table word.

A reset keeps the SRAM contents, so a row written before a reset reads back
the same word after it. An entry command writes its row at the edge at which
it enters rank 4, and only if its stage is out of reset in the cycle before
that edge. A command that a reset empties from an earlier rank is lost, writes
nothing and returns no reply, so after a reset you should read back every row
whose entry command did not return. A row that has never been written since
power-up returns an undefined word.

In release 1.0, opcode 7 is malformed and gets ``error``.

Passes and the resubmit loop
----------------------------

Pass arbitration feeds stage 1. It takes the head of the resubmit queue
first, else a new vector from the input skid, but a new vector only while
fewer than 64 vectors are inside the loop. It clears ``resubmit`` and the
four ``hit`` bits of every vector that it sends to stage 1, new or returning.
A new vector keeps the pass index that the parser gave it.

The egress split takes each vector from stage 4. A vector with ``resubmit``
set, ``drop`` and ``error`` clear and a pass index below 3 goes onto the
return bus with its pass index raised by one. A vector that asks for a
resubmit in pass 3 leaves with ``error`` set and ``resubmit`` cleared. Every
other vector goes to the output skid. Vectors leave the block in the order in
which they enter the output skid.

The loop count is the number of vectors taken from the input skid less those
that entered the output skid. It never exceeds 64, the queue's depth, so a
returning vector always finds room. A vector that leaves the stage 4 output
port for the return bus in cycle ``n`` is transferred into stage 1 by cycle
``n+8``, extended by each cycle in which stage 1's ``in_ready`` is low while
this or an older returning vector is on its way. A backlog that builds up
while stage 1 holds drains one vector per cycle, so it can delay later
vectors even while stage 1 accepts. With an empty queue the return takes 6
cycles: split register, channel register, queue write, queue read, prefetch
register and the arbiter's skid. Returning vectors never wait behind vectors
bound for the output.

A new vector taken from the input port in cycle ``n`` reaches stage 1 in
cycle ``n+2`` at the earliest, and a vector leaving stage 4 in cycle ``n`` is
presented at ``out_valid`` in cycle ``n+2``. The output skid has three
entries, and stage 4's ``out_ready`` is a flip-flop loaded from the output
skid's next occupancy plus the split register's next output-bound vector, so
the split register never stalls. The loop count is lowered one cycle after a
vector enters the output skid, because the exit pulse is registered midway
across the block.

The queue counts from 0 to 64 entries with 6-bit pointers. Its SRAMs' output
register is a pipeline stage in front of the prefetch register, read when
the queue is not empty and that register is free or moving on. The queue is
written and read in the same cycle when both are wanted. An
entry is never read in the cycle in which it is written. The queue SRAMs
return old data for a read of the address being written, and the design does
not rely on it.

In operation the loop never reaches the limit of 64, and the queue stays far
from full. A new vector is taken only while the queue's prefetch register is
empty, so the loop fills only while no returning vector waits. It holds the
most vectors, 42, when the output is held until everything in front of the
output skid stops: 10 in each stage (two in each skid and one in each of the
six ranks between them) and 2 in the arbiter's skid. The return path and the
queue are empty then, because a hold stops the returns at stage 4 before it
reaches stage 1, and stage 1 takes the queued vectors first. When the output
moves again, the same 42 vectors circulate and no new one is taken until some
leave. The moving stages hold 8 vectors each, and the arbiter's skid, the
split register and the channel register 1 each, so the queue holds at most 7
(5 in its SRAMs and 2 in its read and prefetch registers). With the output
skid's 3 entries and the input skid's 2, at most 47 vectors are inside the
block as seen at its ports.

Monitor
-------

The monitor ``tv_monitor`` (instance ``u_monitor``) converts when ``start``
is sampled high, with ``sel`` 0 for temperature and 1 for voltage. ``done``
falls after the start and rises when the conversion ends. ``code`` is valid
380 ps after a clock edge while ``done`` is high. ``done`` is asynchronous
and passes a two-flop synchronizer.

Monitor control runs conversions without pause, thermal and voltage in turn.
For each conversion it raises ``start`` for one cycle, waits for the
synchronized ``done`` to fall (at most 64 cycles) and then to rise (at most
2048 cycles), and captures ``code`` in the cycle after it sees ``done``
high. The reading gets its valid bit. A ``done`` that is already low counts
as fallen, so a monitor that powers up with ``done`` low does not hang
control. A timeout fires in the 64th or 2048th waiting cycle. After a reset,
and after either timeout, it runs one thermal conversion whose result it
discards, and the next conversion is thermal. A timeout keeps the valid bits
of earlier readings. The stub
states a fall within 40 ns and a conversion of at most 1,500 ns.

Reset
-----

``rst_n`` passes a two-flop synchronizer at the top. The top's logic is in
reset while the synchronized reset is asserted. Each stage receives a copy of
it delayed by one flip-flop at the top and registers it again, so a stage is
in reset two cycles after the top, and leaves reset two cycles after it.

While a unit is in reset, ``in_ready`` and ``out_valid`` at every port of
the logic behind it are low, from the first cycle of reset. So no port of
either level transfers a vector while either side is in reset. In the first
cycle after the top leaves reset, ``in_ready`` is high and a vector offered
then is taken.

A reset of the ``clk`` domain, of any length from one cycle:

- empties every pipeline rank, skid, the return bus and the queue, and sets
  the loop count to 0, also in a stage that is holding;
- returns offsets to 0, seeds to 0, actions to 0 and every map entry to
  unused, so every lookup misses until the maps are written again;
- clears both monitor readings' valid bits, lowers ``start`` and ``sel``, and
  starts monitor control with a discarded conversion;
- keeps the contents of every SRAM.

The monitor has no reset.

Scan
----

``scan_en`` high shifts the chains and opens every clock gate. While
``scan_en`` is high every SRAM's enables are held low. The top has chains 0
to 3, and each stage three chains of its own, which the top connects as
chains ``4+3*s`` to ``6+3*s``.
A scan test leaves every register undefined and may change any bank word.
After it, reset the block and write the tables again.

Where requests meet
-------------------

.. list-table:: Outcomes where two requests meet
   :header-rows: 1

   * - Requests
     - Outcome
   * - table write and lookup on one bank or entry
     - slot order: a lookup ahead of the write sees the old entry, one behind
       it the new entry
   * - configuration write and lookups of the same pass
     - slot order, at every rank
   * - configuration write between two passes of a packet
     - the later pass sees the new setting
   * - table write and read-back of one row (release 1.1)
     - slot order: a read ahead of the write returns the old word, one behind
       it the new word
   * - read-back while the stage holds (release 1.1)
     - the read returns the word of its own slot
   * - entry command in flight and reset
     - written only if it enters rank 4 before its stage is in reset, else
       lost with no reply
   * - queue push and pop in one cycle
     - both happen; a pop takes the oldest entry
   * - queue read and write of one address
     - never made
   * - returning vector and new vector at arbitration
     - the returning vector goes first
   * - two tables writing one halfword
     - the higher-numbered table's datum stands
   * - several banks of one table hitting
     - the lowest-numbered bank's datum stands
   * - reset and a transfer at any port
     - no transfer while either side is in reset
