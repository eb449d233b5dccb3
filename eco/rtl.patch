diff -ru a/rtl/mau_action_unit.sv b/rtl/mau_action_unit.sv
--- a/rtl/mau_action_unit.sv
+++ b/rtl/mau_action_unit.sv
@@ -80,7 +80,7 @@
   assign lookup = ~in_vector[FLAGS_LSB + FLAG_CONFIG] & ~in_vector[FLAGS_LSB + FLAG_BYPASS];
   assign table_hits = in_table_hits & {TABLES{lookup}};
   assign any_hit = |table_hits;
-  assign done = command[OP_OFFSET] | command[OP_SEED] | command[OP_MAP] | command[OP_ACTION] | command[OP_ENTRY];
+  assign done = command[OP_OFFSET] | command[OP_SEED] | command[OP_MAP] | command[OP_ACTION] | command[OP_ENTRY] | command[OP_READ];
 
   // Collect resubmit and drop requests
   always_comb begin
diff -ru a/rtl/mau_bank_crossbar.sv b/rtl/mau_bank_crossbar.sv
--- a/rtl/mau_bank_crossbar.sv
+++ b/rtl/mau_bank_crossbar.sv
@@ -32,7 +32,10 @@
   logic [KEY_BITS-1:0]                     command_value48;
   logic [15:0]                             command_value16;
   logic                                    lookup;
+  logic                                    command_read;
+  logic [BANKS-1:0]                        entry;
   logic [BANKS-1:0]                        read;
+  logic [BANKS-1:0]                        fetch;
   logic [BANKS-1:0]                        write;
   logic [BANKS-1:0][ROW_BITS-1:0]          row;
   logic [BANKS-1:0][KEY_BITS-1:0]          bank_keys;
@@ -58,6 +61,9 @@
   // Look up plain vectors only
   assign lookup = in_valid & ~in_vector[FLAGS_LSB + FLAG_CONFIG] & ~in_vector[FLAGS_LSB + FLAG_BYPASS];
 
+  // Tell a read (opcode 7) from an entry (opcode 5)
+  assign command_read = in_vector[9];
+
   // Route each table's hash and key to its banks
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
@@ -69,8 +75,10 @@
         bank_keys[b] = bank_keys[b] | ({KEY_BITS{in_bank_tables[b][t]}} & in_keys[t]);
       end
 
+      entry[b] = in_valid & in_bank_writes[b];
       read[b] = lookup & (|in_bank_tables[b]);
-      write[b] = in_valid & in_bank_writes[b];
+      fetch[b] = read[b] | (entry[b] & command_read);
+      write[b] = entry[b] & ~command_read;
       bank_lookups[b] = lookup ? in_bank_tables[b] : '0;
 
       case (in_bank_sizes[b])
@@ -78,7 +86,7 @@
         RANGE_HALF: row[b] = {in_bank_bases[b][0], hash[6:0]};
         default: row[b] = {in_bank_bases[b], hash[5:0]};
       endcase
-      if (write[b]) begin
+      if (entry[b]) begin
         row[b] = command_row;
       end
     end
@@ -94,11 +102,11 @@
       .clk(clk),
       .test_enable(test_enable),
       .load(advance),
-      .data_in({read[b], row[b]}),
+      .data_in({fetch[b], row[b]}),
       .data_out({shadow_read[b], shadow_address[b]})
     );
 
-    assign bank_enable[b] = ~test_enable & ~reset & (advance ? read[b] | write[b] : shadow_read[b]);
+    assign bank_enable[b] = ~test_enable & ~reset & (advance ? fetch[b] | write[b] : shadow_read[b]);
     assign bank_write[b] = advance & write[b];
     assign bank_address[b] = advance ? row[b] : shadow_address[b];
 
diff -ru a/rtl/mau_config_decoder.sv b/rtl/mau_config_decoder.sv
--- a/rtl/mau_config_decoder.sv
+++ b/rtl/mau_config_decoder.sv
@@ -45,7 +45,7 @@
   // Check the command
   assign table_command = (opcode == OP_OFFSET) | (opcode == OP_SEED) | (opcode == OP_ACTION);
   assign well_formed = (magic == CONFIG_MAGIC)
-                     & (opcode <= OP_MONITOR)
+                     & (opcode <= OP_READ)
                      & ~(table_command & (table_index >= TABLE_LIMIT))
                      & ~((opcode == OP_OFFSET) & (offset > OFFSET_LIMIT))
                      & ~((opcode == OP_MAP) & (size == RANGE_RESERVED));
diff -ru a/rtl/mau_hash_unit.sv b/rtl/mau_hash_unit.sv
--- a/rtl/mau_hash_unit.sv
+++ b/rtl/mau_hash_unit.sv
@@ -116,12 +116,13 @@
     end
   end
 
-  // Select the bank of an entry command one rank ahead of the crossbar
+  // Select the bank of an entry or read command one rank ahead of the crossbar
   // The select then comes straight from a flip-flop, which keeps the stage
-  // and command compare off the path to the SRAM address pins.
+  // and command compare off the path to the SRAM address pins. The crossbar
+  // tells a read from an entry by opcode bit 1.
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      bank_writes[b] = command[OP_ENTRY] & (command_bank == 3'(b));
+      bank_writes[b] = (command[OP_ENTRY] | command[OP_READ]) & (command_bank == 3'(b));
     end
   end
 
diff -ru a/rtl/mau_pkg.sv b/rtl/mau_pkg.sv
--- a/rtl/mau_pkg.sv
+++ b/rtl/mau_pkg.sv
@@ -45,6 +45,7 @@
   localparam logic [3:0] OP_ACTION = 4'd4;
   localparam logic [3:0] OP_ENTRY = 4'd5;
   localparam logic [3:0] OP_MONITOR = 4'd6;
+  localparam logic [3:0] OP_READ = 4'd7;
 
   // Resubmit queue
   localparam int QUEUE_DEPTH = 64;
diff -ru a/rtl/mau_stage.sv b/rtl/mau_stage.sv
--- a/rtl/mau_stage.sv
+++ b/rtl/mau_stage.sv
@@ -256,6 +256,7 @@
     .reset(reset),
     .test_enable(scan_en),
     .advance(advance),
+    .stage_id(stage_id_reg),
     .in_valid(rank4_valid),
     .in_vector(rank4_vector),
     .in_bank_lookups(rank4_bank_lookups),
diff -ru a/rtl/mau_way_compare.sv b/rtl/mau_way_compare.sv
--- a/rtl/mau_way_compare.sv
+++ b/rtl/mau_way_compare.sv
@@ -8,6 +8,7 @@
   input  logic                             reset,
   input  logic                             test_enable,
   input  logic                             advance,
+  input  logic [1:0]                       stage_id,
   input  logic                             in_valid,
   input  logic [VECTOR_BITS-1:0]           in_vector,
   input  logic [BANKS-1:0][TABLES-1:0]     in_bank_lookups,
@@ -22,6 +23,10 @@
 );
 
   logic [BANKS-1:0][TABLES-1:0]            bank_hits;
+  logic [15:0]                             command;
+  logic [2:0]                              command_bank;
+  logic [63:0]                             word;
+  logic [VECTOR_BITS-1:0]                  vector;
   logic                                    load;
 
   // Compare each word's key in the read cycle
@@ -31,6 +36,31 @@
     end
   end
 
+  // Return the word of a read command in the value fields
+  // Bits 95:32 carry only the command's values, which no rank after the
+  // SRAM needs, so the word takes their place and no register is added.
+  mau_command_decode u_command (
+    .vector(in_vector),
+    .stage_id(stage_id),
+    .command(command),
+    .pass(),
+    .table_number(),
+    .bank(command_bank),
+    .row(),
+    .value48(),
+    .value16()
+  );
+
+  assign word = read_data[command_bank];
+
+  always_comb begin
+    vector = in_vector;
+    if (command[OP_READ]) begin
+      vector[79:32] = word[63:16];
+      vector[95:80] = word[15:0];
+    end
+  end
+
   // Register rank 5
   assign load = advance & in_valid;
 
@@ -48,7 +78,7 @@
     .clk(clk),
     .test_enable(test_enable),
     .load(load),
-    .data_in({in_vector, bank_hits, in_table_keys}),
+    .data_in({vector, bank_hits, in_table_keys}),
     .data_out({out_vector, out_bank_hits, out_table_keys})
   );
 
