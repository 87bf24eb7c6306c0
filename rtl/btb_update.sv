// ------------------------------------------------------------------
// btb_update.sv  update queue, read-modify-write engine and walk
// ------------------------------------------------------------------
module btb_update
  import btb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // Update port register
  input  logic                           packet_valid,
  input  logic [PACKET_WIDTH-1:0]        packet,
  input  logic                           packet_accept,
  output logic                           ready_next,

  // Banks taken by the lookup in this cycle
  input  logic [1:0]                     bank_lookup,

  // Bank read results
  input  logic [1:0][WAYS-1:0]           bank_hit_vector,
  input  logic [1:0][1:0]                bank_way,
  input  logic [1:0][TAG_ROW_WIDTH-1:0]  bank_tag_row,
  input  logic [1:0][SLOT_ROW_WIDTH-1:0] bank_slot_row,

  // Bank requests
  output logic [1:0]                     engine_read,
  output logic [1:0]                     engine_tag_write,
  output logic [1:0][WAYS-1:0]           engine_slot_write,
  output logic [1:0][SET_WIDTH-1:0]      engine_set,
  output logic [TAG_WIDTH-1:0]           engine_tag,
  output logic [TAG_ROW_WIDTH-1:0]       engine_tag_row,
  output logic [SLOT_ROW_WIDTH-1:0]      engine_slot_row,

  // Settings
  output logic                           btb_enable,
  output logic                           stack_enable,
  output logic                           walk_running
);

  localparam int QUEUE_ENTRIES = 8;

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] READ    = 2'd1;
  localparam logic [1:0] COMPARE = 2'd2;
  localparam logic [1:0] WRITE   = 2'd3;

  // Queue
  logic [PACKET_WIDTH-1:0]    queue [QUEUE_ENTRIES];
  logic [2:0]                 queue_write;
  logic [2:0]                 queue_read;
  logic [3:0]                 queue_count;
  logic [3:0]                 held_packets;
  logic [PACKET_WIDTH-1:0]    head;
  logic                       take;

  // Head fields
  logic                       head_config;
  logic [ADDRESS_WIDTH-1:0]   head_pc;
  logic [2:0]                 head_type;
  logic [ADDRESS_WIDTH-1:0]   head_target;
  logic                       head_far_target;
  logic                       head_reserved;
  logic                       head_reads;

  // Engine
  logic [1:0]                 state;
  logic [ADDRESS_WIDTH-1:0]   working_pc;
  logic [2:0]                 working_type;
  logic                       working_insert;
  logic [TARGET_WIDTH-1:0]    working_target;
  logic                       working_taken;
  logic                       working_hit;
  logic [1:0]                 working_way;
  logic                       working_bank;
  logic [1:0]                 granted;

  // Captured read
  logic [TAG_ROW_WIDTH-1:0]   read_tag_row;
  logic [SLOT_ROW_WIDTH-1:0]  read_slot_row;
  logic [WAYS-1:0]            read_hit_vector;
  logic [1:0]                 read_way;

  // Modify
  logic [2:0]                 offset;
  logic                       conditional;
  logic                       found;
  logic [SLOT_WIDTH-1:0]      slot_low;
  logic [SLOT_WIDTH-1:0]      slot_high;
  logic                       low_used;
  logic                       low_match;
  logic                       high_match;
  logic [TARGET_WIDTH-1:0]    matched_target;
  logic [1:0]                 matched_counter;
  logic [1:0]                 counter;
  logic [SLOT_WIDTH-1:0]      updated_slot;
  logic [SLOT_WIDTH-1:0]      new_slot;
  logic [WAYS-1:0]            way_valid;
  logic [WAYS-1:0]            way_not_recent;
  logic [1:0]                 victim_way;
  logic [1:0]                 write_way;
  logic                       write_needed;
  logic [SLOT_ROW_WIDTH-1:0]  new_slot_row;
  logic [TAG_ROW_WIDTH-1:0]   new_tag_row;
  logic                       others_not_recent;

  // Walk
  logic [1:0]                 walk_done;
  logic [1:0][SET_WIDTH-1:0]  walk_set;
  logic                       walk_start;

  // ----------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : entry
    logic entry_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (packet_valid & (queue_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PACKET_WIDTH-1:0] stored_packet;

    always_ff @(posedge entry_clk) begin
      stored_packet <= packet;
    end

    assign queue[i] = stored_packet;
  end

  assign head = queue[queue_read];
  assign take = (state == IDLE) & (queue_count != '0) & ~walk_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 3'(packet_valid);
      queue_read  <= queue_read + 3'(take);
      queue_count <= queue_count + 4'(packet_valid) - 4'(take);
    end
  end

  // The port register counts against the eight places
  assign held_packets = queue_count + 4'(packet_valid);
  assign ready_next   = (held_packets + 4'(packet_accept) - 4'(take)) < 4'(QUEUE_ENTRIES);

  // ----------------------------------------------------------------
  // Head
  // ----------------------------------------------------------------
  assign head_config = head[PACKET_CONFIG];
  assign head_pc     = head[PACKET_PC +: ADDRESS_WIDTH];
  assign head_type   = head[PACKET_TYPE +: 3];
  assign head_target = head[PACKET_TARGET +: ADDRESS_WIDTH];

  // A slot keeps only the low 24 target bits, and the reserved types 6
  // and 7 name no branch, so both kinds of update are dropped unread
  assign head_far_target = ((head_type == TYPE_CONDITIONAL) | (head_type == TYPE_JUMP) | (head_type == TYPE_CALL))
                         & (head_target[45:24] != head_pc[45:24]);
  assign head_reserved   = (head_type > TYPE_TAIL_CALL);
  assign head_reads      = ~head_config & ~head_far_target & ~head_reserved;
  assign walk_start      = take & head_config & head_target[2];

  // ----------------------------------------------------------------
  // Configuration
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      btb_enable   <= 1'b1;
      stack_enable <= 1'b1;
    end else if (take & head_config) begin
      btb_enable   <= head_target[0];
      stack_enable <= head_target[1];
    end
  end

  // ----------------------------------------------------------------
  // Engine
  // ----------------------------------------------------------------
  assign granted = ~bank_lookup;

  always_ff @(posedge clk) begin
    if (take) begin
      working_pc     <= head_pc;
      working_type   <= head_type;
      working_insert <= head[PACKET_TAKEN] & (head_type != TYPE_EMPTY);
      working_target <= head_target[TARGET_WIDTH-1:0];
      working_taken  <= head[PACKET_TAKEN];
      working_hit    <= head[PACKET_HIT];
      working_way    <= head[PACKET_WAY +: 2];
    end
  end

  assign working_bank = working_pc[3];
  assign engine_tag   = address_tag(working_pc[45:12]);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take & head_reads) begin
            state <= granted[head_pc[3]] ? COMPARE : READ;
          end
        end
        READ: begin
          if (granted[working_bank]) begin
            state <= COMPARE;
          end
        end
        COMPARE: begin
          state <= WRITE;
        end
        default: begin
          if (~write_needed | granted[working_bank]) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Rows of the set, used only in the cycle after the read
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      read_tag_row    <= bank_tag_row[working_bank];
      read_slot_row   <= bank_slot_row[working_bank];
      read_hit_vector <= bank_hit_vector[working_bank];
      read_way        <= bank_way[working_bank];
    end
  end

  // ----------------------------------------------------------------
  // Modify
  // ----------------------------------------------------------------
  assign offset      = working_pc[2:0];
  assign conditional = (working_type == TYPE_CONDITIONAL);

  // With the hit bit set only the predicting way may be written
  assign found = (|read_hit_vector) & (~working_hit | (read_way == working_way));

  assign slot_low   = read_slot_row[SLOT_WIDTH-1:0];
  assign slot_high  = read_slot_row[SLOT_ROW_WIDTH-1:SLOT_WIDTH];
  assign low_used   = holds_branch(slot_low[28:26]);
  assign low_match  = low_used & (slot_low[31:29] == offset);
  assign high_match = holds_branch(slot_high[28:26]) & (slot_high[31:29] == offset) & ~low_match;

  assign matched_target  = low_match ? slot_low[25:2] : slot_high[25:2];
  assign matched_counter = low_match ? slot_low[1:0] : slot_high[1:0];

  always_comb begin
    if (~conditional) begin
      counter = 2'd3;
    end else if (working_taken) begin
      counter = (matched_counter == 2'd3) ? 2'd3 : matched_counter + 2'd1;
    end else begin
      counter = (matched_counter == 2'd0) ? 2'd0 : matched_counter - 2'd1;
    end
  end

  assign updated_slot = {offset, working_type, working_taken ? working_target : matched_target, counter};
  assign new_slot     = {offset, working_type, working_target, conditional ? 2'd2 : 2'd3};

  // Slot row, kept in offset order
  always_comb begin
    if (low_match | high_match) begin
      if (working_type == TYPE_EMPTY) begin
        new_slot_row = {{SLOT_WIDTH{1'b0}}, low_match ? slot_high : slot_low};
      end else if (low_match) begin
        new_slot_row = {slot_high, updated_slot};
      end else begin
        new_slot_row = {updated_slot, slot_low};
      end
    end else if (~low_used) begin
      new_slot_row = {{SLOT_WIDTH{1'b0}}, new_slot};
    end else if (offset < slot_low[31:29]) begin
      new_slot_row = {slot_low, new_slot};
    end else begin
      new_slot_row = {new_slot, slot_low};
    end
  end

  // Victim: lowest invalid way, else lowest not-recent way, else way 0
  for (genvar w = 0; w < WAYS; w++) begin : way_state
    assign way_valid[w]      = read_tag_row[WAY_WIDTH*w+31];
    assign way_not_recent[w] = read_tag_row[WAY_WIDTH*w+30];
  end

  always_comb begin
    if (~&way_valid) begin
      victim_way = lowest_way(~way_valid);
    end else begin
      victim_way = lowest_way(way_not_recent);
    end
  end

  assign write_way    = found ? read_way : victim_way;
  assign write_needed = found ? (low_match | high_match | working_insert) : (~working_hit & working_insert);

  // Tag row with the written way marked recent
  always_comb begin
    others_not_recent = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (2'(w) != write_way) begin
        others_not_recent = others_not_recent | (way_valid[w] & way_not_recent[w]);
      end
    end
    new_tag_row = read_tag_row;
    for (int w = 0; w < WAYS; w++) begin
      if (2'(w) == write_way) begin
        new_tag_row[WAY_WIDTH*w +: WAY_WIDTH] = {1'b1, 1'b0, address_tag(working_pc[45:12])};
      end else if (~others_not_recent) begin
        new_tag_row[WAY_WIDTH*w+30] = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Invalidation walk
  // ----------------------------------------------------------------

  // Each bank walks on its own, so a lookup stream that alternates the
  // banks still lets both finish.
  for (genvar b = 0; b < 2; b++) begin : walk
    always_ff @(posedge clk) begin
      if (reset | walk_start) begin
        walk_done[b] <= 1'b0;
        walk_set[b]  <= '0;
      end else if (~walk_done[b] & granted[b]) begin
        walk_done[b] <= (walk_set[b] == '1);
        walk_set[b]  <= walk_set[b] + 1'b1;
      end
    end
  end

  assign walk_running = ~&walk_done;

  // ----------------------------------------------------------------
  // Bank requests
  // ----------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : request
    logic engine_bank;
    logic update_write;

    assign engine_bank  = (working_bank == 1'(b));
    assign update_write = (state == WRITE) & write_needed & engine_bank;

    assign engine_read[b] = (take & head_reads & (head_pc[3] == 1'(b)))
                          | ((state == READ) & engine_bank);

    assign engine_tag_write[b] = ~walk_done[b] | update_write;

    for (genvar w = 0; w < WAYS; w++) begin : slot_write
      assign engine_slot_write[b][w] = update_write & (write_way == 2'(w));
    end

    always_comb begin
      if (~walk_done[b]) begin
        engine_set[b] = walk_set[b];
      end else if (state == IDLE) begin
        engine_set[b] = head_pc[11:4];
      end else begin
        engine_set[b] = working_pc[11:4];
      end
    end
  end

  // The walk writes zero tag rows into both banks
  assign engine_tag_row  = walk_running ? '0 : new_tag_row;
  assign engine_slot_row = new_slot_row;

endmodule
