// ------------------------------------------------------------------
// btb_inflight.sv  block IDs, output queue and fetch register
// ------------------------------------------------------------------
module btb_inflight
  import btb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        fetch_ready,

  // Prediction leaving F2
  input  logic                        prediction_valid,
  input  logic [ADDRESS_WIDTH-1:0]    prediction_start,
  input  logic [2:0]                  prediction_end,
  input  logic                        prediction_taken,
  input  logic [2:0]                  prediction_type,
  input  logic [ADDRESS_WIDTH-1:0]    prediction_next,
  input  logic                        prediction_hit,
  input  logic [1:0]                  prediction_way,

  // Redirect and retire port registers
  input  logic                        redirect_valid,
  input  logic [ID_WIDTH-1:0]         redirect_id,
  input  logic                        redirect_keep,
  input  logic                        retire_valid,
  input  logic [ID_WIDTH-1:0]         retire_id,

  // Issue room and redirect outcome
  output logic [2:0]                  room,
  output logic                        redirect_room,
  output logic [ID_WIDTH-1:0]         next_id,
  output logic                        restore_full,
  output logic                        restore_action,
  output logic                        old_epoch_held,

  // Fetch output register
  output logic                        fetch_valid,
  output logic                        fetch_epoch,
  output logic [ID_WIDTH-1:0]         fetch_id,
  output logic [ADDRESS_WIDTH-1:0]    fetch_start,
  output logic [2:0]                  fetch_end,
  output logic                        fetch_taken,
  output logic [2:0]                  fetch_type,
  output logic [ADDRESS_WIDTH-1:0]    fetch_next,
  output logic                        fetch_hit,
  output logic [1:0]                  fetch_way
);

  localparam int QUEUE_ENTRIES = 3;

  logic                          epoch;
  logic [ID_WIDTH:0]             in_flight;

  // Queue behind the output register
  logic [PREDICTION_WIDTH-1:0]   queue [QUEUE_ENTRIES];
  logic [1:0]                    queue_write;
  logic [1:0]                    queue_read;
  logic [1:0]                    queue_count;
  logic [PREDICTION_WIDTH-1:0]   queue_head;
  logic [PREDICTION_WIDTH-1:0]   prediction;
  logic                          output_free;
  logic                          output_load;
  logic [2:0]                    occupancy;
  logic                          output_clk;

  // Redirect bookkeeping
  logic                          retire_frees;
  logic [ID_WIDTH-1:0]           oldest;
  logic [ID_WIDTH-1:0]           oldest_after_retire;
  logic [ID_WIDTH:0]             remaining;
  logic                          named_retired;
  logic [ID_WIDTH-1:0]           distance;
  logic                          named_in_flight;
  logic [ID_WIDTH-1:0]           youngest;
  logic [ID_WIDTH:0]             kept;

  // ----------------------------------------------------------------
  // Redirect outcome
  // ----------------------------------------------------------------

  // A retire accepted at the redirect's edge is applied first. A named
  // block that is not in flight, or none at all, discards every block,
  // so an ID outside the window can never corrupt the count.
  assign retire_frees        = retire_valid & (in_flight != '0);
  assign oldest              = next_id - in_flight[ID_WIDTH-1:0];
  assign oldest_after_retire = oldest + ID_WIDTH'(retire_frees);
  assign remaining           = in_flight - (ID_WIDTH+1)'(retire_frees);
  assign named_retired       = retire_frees & (retire_id == redirect_id);
  assign distance            = redirect_id - oldest_after_retire;
  assign named_in_flight     = ((ID_WIDTH+1)'(distance) < remaining);

  assign kept           = named_in_flight ? (ID_WIDTH+1)'(distance) + (ID_WIDTH+1)'(redirect_keep) : '0;
  assign restore_full   = ~named_in_flight | (distance == '0);
  assign restore_action = redirect_keep & ~named_retired;

  // Only the youngest of 32 blocks, kept, with no retire leaves no free
  // ID. This feeds the issue decision ahead of the bank pins, so it is
  // taken apart from the kept count.
  assign youngest      = next_id - 1'b1;
  assign redirect_room = ~(in_flight[ID_WIDTH] & ~retire_valid & redirect_keep & (redirect_id == youngest));

  // ----------------------------------------------------------------
  // Block IDs
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      next_id   <= '0;
      in_flight <= '0;
    end else if (redirect_valid) begin
      next_id   <= oldest_after_retire + kept[ID_WIDTH-1:0];
      in_flight <= kept;
    end else begin
      next_id   <= next_id + ID_WIDTH'(prediction_valid);
      in_flight <= in_flight + (ID_WIDTH+1)'(prediction_valid) - (ID_WIDTH+1)'(retire_frees);
    end
  end

  // Predictions of the old epoch stay until fetch takes them
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
    end else if (redirect_valid) begin
      epoch <= ~epoch;
    end
  end

  // ----------------------------------------------------------------
  // Issue room
  // ----------------------------------------------------------------
  assign occupancy = 3'(fetch_valid) + 3'(queue_count);

  for (genvar n = 0; n < 3; n++) begin : issue_room
    assign room[n] = (in_flight <= (ID_WIDTH+1)'(31 - n)) & (occupancy <= 3'(3 - n));
  end

  // ----------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------
  assign prediction = {epoch, next_id, prediction_start, prediction_end, prediction_taken,
                       prediction_type, prediction_next, prediction_hit, prediction_way};

  // Every prediction is written into the queue. When the queue is empty
  // the output register takes it straight from F2 and the read pointer
  // passes it, so fetch_ready reaches only the read side.
  for (genvar i = 0; i < QUEUE_ENTRIES; i++) begin : entry
    logic entry_clk;

    clock_gate gate (
      .clk         (clk),
      .enable      (prediction_valid & (queue_write == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [PREDICTION_WIDTH-1:0] stored_prediction;

    always_ff @(posedge entry_clk) begin
      stored_prediction <= prediction;
    end

    assign queue[i] = stored_prediction;
  end

  // The entries behind the output register are dropped on a redirect
  assign output_free = ~fetch_valid | fetch_ready;
  assign output_load = output_free & ~redirect_valid & ((queue_count != '0) | prediction_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else if (redirect_valid) begin
      queue_read  <= queue_write;
      queue_count <= '0;
    end else begin
      if (prediction_valid) begin
        queue_write <= (queue_write == 2'(QUEUE_ENTRIES - 1)) ? '0 : queue_write + 1'b1;
      end
      if (output_load) begin
        queue_read <= (queue_read == 2'(QUEUE_ENTRIES - 1)) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + 2'(prediction_valid) - 2'(output_load);
    end
  end

  // ----------------------------------------------------------------
  // Fetch output register
  // ----------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (~rst_n | reset) begin
      fetch_valid <= 1'b0;
    end else if (output_free) begin
      fetch_valid <= output_load;
    end
  end

  clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The read pointer never reaches 3
  always_comb begin
    case (queue_read)
      2'd0:    queue_head = queue[0];
      2'd1:    queue_head = queue[1];
      default: queue_head = queue[2];
    endcase
  end

  always_ff @(posedge output_clk) begin
    {fetch_epoch, fetch_id, fetch_start, fetch_end, fetch_taken,
     fetch_type, fetch_next, fetch_hit, fetch_way} <= (queue_count != '0) ? queue_head : prediction;
  end

  // Drives the redirect ready register, which must stay low while an
  // old-epoch prediction remains in the output register
  assign old_epoch_held = fetch_valid & (fetch_epoch != epoch) & ~fetch_ready;

endmodule
