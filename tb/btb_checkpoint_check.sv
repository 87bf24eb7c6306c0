// ------------------------------------------------------------------
// btb_checkpoint_check.sv  checkpoint IDs against the blocks in flight
// ------------------------------------------------------------------

`timescale 1ns/1ps

module btb_checkpoint_check (
  input logic       clk,
  input logic       rst_n,
  input logic       reset,
  input logic       checkpoint_write,
  input logic [4:0] checkpoint_id,
  input logic       redirect_valid,
  input logic [4:0] redirect_id,
  input logic       redirect_keep,
  input logic       retire_valid,
  input logic       restore_full
);

  // IDs in flight, oldest first, kept from the writes, retires and
  // redirects alone and never from the design's own count
  logic [4:0] flight [$];
  bit         armed = 1'b0;

  function automatic int position_of(logic [4:0] id, int first);
    for (int index = first; index < flight.size(); index++)
      if (flight[index] == id)
        return index - first;
    return -1;
  endfunction

  task automatic violation(string message);
    $display("ERROR %0t: checkpoint check: %s", $time, message);
    $display("BENCH FAIL");
    $error("checkpoint check: %s", message);
    $finish;
  endtask

  // Sampled at the edge, so every value is the one of the cycle that ends
  always @(posedge clk) begin
    int position;
    int retired;

    if (reset === 1'b1) begin
      if (!armed)
        $display("checkpoint check armed at %0t", $time);
      flight.delete();
      armed = 1'b1;
    end else if (armed) begin

      // Invariant in every cycle out of reset
      if (rst_n === 1'b1) begin
        if ($isunknown({checkpoint_write, checkpoint_id}))
          violation($sformatf("checkpoint write %b at ID %b is unknown", checkpoint_write, checkpoint_id));
        position = position_of(checkpoint_id, 0);
        if (checkpoint_write && position >= 0)
          violation($sformatf("checkpoint of ID %0d written while that block is in flight", checkpoint_id));
        if (!checkpoint_write && position > 0)
          violation($sformatf("checkpoint ID %0d is in flight behind block %0d while no checkpoint is written",
                              checkpoint_id, flight[0]));

        // A retire at the redirect's edge is applied first
        if (redirect_valid === 1'b1) begin
          retired = (retire_valid === 1'b1 && flight.size() > 0) ? 1 : 0;
          position = position_of(redirect_id, retired);
          if (restore_full !== (position <= 0))
            violation($sformatf("redirect of ID %0d, %s, gives restore_full %b", redirect_id,
                                position < 0 ? "not in flight"
                                : position == 0 ? "the oldest block in flight"
                                : $sformatf("%0d blocks behind the oldest", position),
                                restore_full));
        end
      end

      // Blocks in flight after the edge
      if (retire_valid === 1'b1 && flight.size() > 0)
        void'(flight.pop_front());
      if (redirect_valid === 1'b1) begin
        position = position_of(redirect_id, 0);
        if (position < 0)
          flight.delete();
        else
          while (flight.size() > position + int'(redirect_keep === 1'b1))
            void'(flight.pop_back());
      end else if (checkpoint_write) begin
        flight.push_back(checkpoint_id);
      end
    end
  end

endmodule

// The write enable and ID are those of the checkpoint table, and the
// redirect and retire are the port registers that act at the edge.
bind btb btb_checkpoint_check checkpoint_check (
  .clk              (clk),
  .rst_n            (rst_n),
  .reset            (internal_reset),
  .checkpoint_write (prediction_valid),
  .checkpoint_id    (next_id),
  .redirect_valid   (port_redirect_valid),
  .redirect_id      (port_redirect_id),
  .redirect_keep    (port_redirect_keep),
  .retire_valid     (port_retire_valid),
  .restore_full     (restore_full)
);
