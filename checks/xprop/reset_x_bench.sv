// ------------------------------------------------------------------
// reset_x_bench.sv  four-state reset and traffic bench of btb
// ------------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_bench #(
  // 0 instantiates btb without a parameter, as a netlist needs
  parameter int RAS_DEPTH      = 0,
  parameter int CYCLES         = 1000,
  // A stitched netlist shows the last flop of each chain on scan_out
  parameter bit CHECK_SCAN_OUT = 1'b1
);

  // rst_n is sampled low from edge 1 to edge RESET_EDGES, and the
  // outputs are checked from two edges after the first of them
  localparam real HALF_PERIOD  = 0.588;
  localparam int  RESET_EDGES  = 5;
  localparam int  FIRST_CHECK  = 3;
  localparam int  REPORT_MAX   = 20;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        fetch_valid;
  logic        fetch_epoch;
  logic [4:0]  fetch_id;
  logic [45:0] fetch_start;
  logic [2:0]  fetch_end;
  logic        fetch_taken;
  logic [2:0]  fetch_type;
  logic [45:0] fetch_next;
  logic        fetch_hit;
  logic [1:0]  fetch_way;
  logic        fetch_ready = 1'b0;

  logic        redirect_valid = 1'b0;
  logic [4:0]  redirect_id = 'x;
  logic [45:0] redirect_target = 'x;
  logic [1:0]  redirect_action = 'x;
  logic [45:0] redirect_return = 'x;
  logic        redirect_keep = 'x;
  logic        redirect_ready;

  logic        update_valid = 1'b0;
  logic        update_config = 'x;
  logic [45:0] update_pc = 'x;
  logic [2:0]  update_type = 'x;
  logic [45:0] update_target = 'x;
  logic        update_taken = 'x;
  logic        update_hit = 'x;
  logic [1:0]  update_way = 'x;
  logic        update_ready;

  logic        retire_valid = 1'b0;
  logic [4:0]  retire_id = 'x;
  logic [1:0]  retire_action = 'x;
  logic [45:0] retire_return = 'x;
  logic        retire_ready;

  always #(HALF_PERIOD) clk = ~clk;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  if (RAS_DEPTH == 0) begin : netlist
    btb dut (.*);
  end else begin : rtl
    btb #(.RAS_DEPTH(RAS_DEPTH)) dut (.*);
  end

  // ----------------------------------------------------------------
  // Program
  // ----------------------------------------------------------------

  // Word addresses of a small loop: a call into a leaf that returns,
  // a taken conditional, a tail call and a jump back to the start
  localparam logic [45:0] START = 46'h0012_3456_7800;
  localparam logic [45:0] LEAF  = START + 46'h4000;

  typedef struct packed {
    logic        config_packet;
    logic [45:0] pc;
    logic [2:0]  branch_type;
    logic [45:0] target;
  } packet_t;

  localparam int PACKETS = 6;
  packet_t program_packets [PACKETS];

  initial begin
    program_packets[0] = '{1'b1, 46'd0, 3'd0, 46'b011};
    program_packets[1] = '{1'b0, START + 8 * 2 + 3, 3'd3, LEAF};
    program_packets[2] = '{1'b0, LEAF + 5, 3'd4, START + 8 * 2 + 4};
    program_packets[3] = '{1'b0, START + 8 * 5 + 1, 3'd1, START + 8 * 9};
    program_packets[4] = '{1'b0, START + 8 * 10 + 6, 3'd5, START + 8 * 2 + 4};
    program_packets[5] = '{1'b0, START + 8 * 12 + 7, 3'd2, START};
  end

  // ----------------------------------------------------------------
  // Unknown output check
  // ----------------------------------------------------------------
  int edge_count = 0;
  int checked = 0;
  int unknown = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknown++;
    if (unknown <= REPORT_MAX) begin
      $display("RESET_X unknown edge=%0d signal=%s value=%0b", edge_count + 1, name, value);
    end
  endtask

  // Values seen here are those at the next rising edge, because every
  // output comes from a register.
  task automatic check_outputs();
    checked++;
    if ($isunknown(fetch_valid))    report_unknown("fetch_valid", 64'(fetch_valid));
    if ($isunknown(redirect_ready)) report_unknown("redirect_ready", 64'(redirect_ready));
    if ($isunknown(update_ready))   report_unknown("update_ready", 64'(update_ready));
    if ($isunknown(retire_ready))   report_unknown("retire_ready", 64'(retire_ready));
    if (CHECK_SCAN_OUT && $isunknown(scan_out)) report_unknown("scan_out", 64'(scan_out));
    if (fetch_valid === 1'b1) begin
      if ($isunknown(fetch_epoch))  report_unknown("fetch_epoch", 64'(fetch_epoch));
      if ($isunknown(fetch_id))     report_unknown("fetch_id", 64'(fetch_id));
      if ($isunknown(fetch_start))  report_unknown("fetch_start", 64'(fetch_start));
      if ($isunknown(fetch_end))    report_unknown("fetch_end", 64'(fetch_end));
      if ($isunknown(fetch_taken))  report_unknown("fetch_taken", 64'(fetch_taken));
      if ($isunknown(fetch_type))   report_unknown("fetch_type", 64'(fetch_type));
      if ($isunknown(fetch_next))   report_unknown("fetch_next", 64'(fetch_next));
      if ($isunknown(fetch_hit))    report_unknown("fetch_hit", 64'(fetch_hit));
      if ($isunknown(fetch_way))    report_unknown("fetch_way", 64'(fetch_way));
    end
  endtask

  // ----------------------------------------------------------------
  // Traffic
  // ----------------------------------------------------------------
  logic     epoch = 1'b0;
  int       in_flight [$];
  int       fetches = 0;
  int       hits = 0;
  int       taken = 0;
  int       returns = 0;
  int       redirects = 0;
  int       retires = 0;
  int       updates = 0;
  int       packet_index = 0;
  int       packet_round = 0;
  bit       redirect_busy = 1'b0;
  bit       redirect_sent = 1'b0;
  bit       update_sent = 1'b0;
  bit       update_busy = 1'b0;

  // Redirects: the first names no block, the second a young block with
  // older ones in flight (checkpoint restore), the third the oldest
  // block, discarded (full restore).
  localparam int REDIRECT_EDGES [3] = '{8, 700, 850};

  task automatic offer_redirect(input int name, input logic keep, input logic [1:0] action);
    redirect_valid  <= 1'b1;
    redirect_id     <= 5'(name);
    redirect_target <= START;
    redirect_action <= action;
    redirect_return <= START + 46'h100 + 46'(redirects);
    redirect_keep   <= keep;
    redirect_busy = 1'b1;
  endtask

  task automatic drive_inputs();
    int next_edge;
    next_edge = edge_count + 1;

    // Links whose transfer was made at the last edge
    if (redirect_sent) begin
      redirect_valid  <= 1'b0;
      redirect_id     <= 'x;
      redirect_target <= 'x;
      redirect_action <= 'x;
      redirect_return <= 'x;
      redirect_keep   <= 'x;
      redirect_sent = 1'b0;
      redirect_busy = 1'b0;
    end
    if (update_sent) begin
      update_valid  <= 1'b0;
      update_config <= 'x;
      update_pc     <= 'x;
      update_type   <= 'x;
      update_target <= 'x;
      update_taken  <= 'x;
      update_hit    <= 'x;
      update_way    <= 'x;
      update_sent = 1'b0;
      update_busy = 1'b0;
    end

    // Redirect
    if (!redirect_busy && redirects < 3 && next_edge >= REDIRECT_EDGES[redirects]) begin
      if (redirects == 0) begin
        offer_redirect(0, 1'b1, 2'd1);
      end else if (redirects == 1 && in_flight.size() >= 3) begin
        offer_redirect(in_flight[in_flight.size() - 1], 1'b1, 2'd2);
      end else if (redirects == 2 && in_flight.size() >= 1) begin
        offer_redirect(in_flight[0], 1'b0, 2'd3);
      end
    end

    // Fetch, with two stalls
    fetch_ready <= !((next_edge >= 60 && next_edge < 67) || (next_edge >= 200 && next_edge < 204));

    // Retire three blocks in four, and none while a redirect waits, so
    // the block it names stays in flight
    if (!redirect_busy && in_flight.size() > 0 && (next_edge % 4) != 0) begin
      retire_valid  <= 1'b1;
      retire_id     <= 5'(in_flight[0]);
      retire_action <= 2'(retires % 3);
      retire_return <= START + 46'h200 + 46'(retires);
    end else begin
      retire_valid  <= 1'b0;
      retire_id     <= 'x;
      retire_action <= 'x;
      retire_return <= 'x;
    end

    // Updates, sent early and again once the invalidation walk is over
    if (!update_busy && packet_index < PACKETS && next_edge >= (packet_round == 0 ? 20 : 600)) begin
      update_valid  <= 1'b1;
      update_config <= program_packets[packet_index].config_packet;
      update_pc     <= program_packets[packet_index].pc;
      update_type   <= program_packets[packet_index].branch_type;
      update_target <= program_packets[packet_index].target;
      update_taken  <= 1'b1;
      update_hit    <= 1'b0;
      update_way    <= 2'd0;
      update_busy = 1'b1;
    end
  endtask

  // Transfers at the coming edge, from the values driven for it
  task automatic count_transfers();
    bit redirect_now;
    redirect_now = redirect_valid === 1'b1 && redirect_ready === 1'b1;

    if (retire_valid === 1'b1 && retire_ready === 1'b1) begin
      void'(in_flight.pop_front());
      retires++;
    end

    if (fetch_valid === 1'b1 && fetch_ready === 1'b1) begin
      fetches++;
      hits += int'(fetch_hit === 1'b1);
      taken += int'(fetch_taken === 1'b1);
      returns += int'(fetch_taken === 1'b1 && (fetch_type === 3'd4 || fetch_type === 3'd5));
      if (fetch_epoch === epoch && !redirect_now) begin
        in_flight.push_back(int'(fetch_id));
      end
    end

    if (redirect_now) begin
      if (redirect_keep === 1'b1) begin
        while (in_flight.size() > 0 && in_flight[in_flight.size() - 1] != int'(redirect_id)) begin
          void'(in_flight.pop_back());
        end
      end else begin
        in_flight.delete();
      end
      epoch = ~epoch;
      redirects++;
      redirect_sent = 1'b1;
    end

    if (update_valid === 1'b1 && update_ready === 1'b1) begin
      updates++;
      packet_index++;
      if (packet_index == PACKETS && packet_round == 0) begin
        packet_index = 0;
        packet_round = 1;
      end
      update_sent = 1'b1;
    end
  endtask

  // ----------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------
  always @(posedge clk) begin
    edge_count++;
  end

  initial begin
    while (edge_count < CYCLES) begin
      @(negedge clk);
      if (edge_count + 1 >= FIRST_CHECK) begin
        check_outputs();
      end
      if (edge_count >= RESET_EDGES) begin
        rst_n <= 1'b1;
      end
      if (edge_count > RESET_EDGES) begin
        drive_inputs();
        #0.1;
        count_transfers();
      end
    end
    $display("RESET_X summary ras_depth=%0d edges=%0d checked=%0d unknown=%0d fetches=%0d hits=%0d taken=%0d returns=%0d redirects=%0d retires=%0d updates=%0d",
             RAS_DEPTH, edge_count, checked, unknown, fetches, hits, taken, returns, redirects, retires, updates);
    $finish;
  end

endmodule
