// Replay buffer

module replay_buffer #(
  parameter int PAIRS = 5
) (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         lane_advance,
  input  logic         number_flit,
  input  logic         enc_valid,
  input  logic [1:0]   enc_beat,
  input  logic         enc_numbered,
  input  logic [511:0] enc_data,
  input  logic         ack_valid,
  input  logic [9:0]   ack_seq,
  input  logic         nak_valid,
  input  logic [9:0]   nak_seq,
  output logic         replay_hold,
  output logic         replay_active,
  output logic         replay_valid,
  output logic [511:0] replay_data,
  output logic [6:0]   free_entries,
  output logic [9:0]   next_seq,
  output logic         ack_bad,
  output logic         nak_bad,
  output logic         replay_start
);

  localparam int DEPTH = 16 * PAIRS;
  localparam logic [6:0] LAST_ENTRY = 7'(DEPTH - 1);
  localparam logic [6:0] DEPTH_COUNT = 7'(DEPTH);

  // Register Ack and Nak at the pins
  logic       ack_valid_q;
  logic [9:0] ack_seq_q;
  logic       nak_valid_q;
  logic [9:0] nak_seq_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_valid_q <= 1'b0;
      nak_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
      nak_valid_q <= nak_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_seq_q <= ack_seq;
    nak_seq_q <= nak_seq;
  end

  // Track sequence numbers and entries
  logic [9:0] oldest_seq;
  logic [9:0] write_seq;
  logic [6:0] write_entry;

  // Judge the Ack, then the Nak against what remains
  logic [9:0] window_count;
  logic [9:0] ack_offset;
  logic [9:0] nak_offset;
  logic       ack_accept;
  logic       nak_accept;
  logic       nak_next;

  assign window_count = write_seq - oldest_seq;
  assign ack_offset = ack_seq_q - oldest_seq;
  assign nak_offset = nak_seq_q - oldest_seq;
  assign ack_accept = ack_valid_q & (ack_offset < window_count);
  assign nak_accept = nak_valid_q & (nak_offset < window_count) & (~ack_accept | (nak_offset > ack_offset));

  // A Nak of the number after the newest flit acknowledges the whole window
  // and replays nothing. The receiver sends it after a corrupted idle flit,
  // and with a full buffer nothing else would free an entry.
  assign nak_next = nak_valid_q & (nak_offset == window_count);

  // Locate the Nak'd entry behind the write entry
  logic [6:0] nak_back;
  logic [6:0] nak_entry;

  assign nak_back = write_seq[6:0] - nak_seq_q[6:0];
  assign nak_entry = (write_entry >= nak_back) ? (write_entry - nak_back) : (write_entry + DEPTH_COUNT - nak_back);

  // Count free entries
  // Compute the count for each outcome in parallel, so the late judgement only selects one.
  logic [9:0] oldest_seq_next;
  logic [6:0] free_keep;
  logic [6:0] free_after_ack;
  logic [6:0] free_after_nak;
  logic [6:0] free_selected;

  assign oldest_seq_next = (nak_accept | nak_next) ? nak_seq_q : (ack_accept ? ack_seq_q + 10'd1 : oldest_seq);
  assign free_keep = DEPTH_COUNT - (next_seq[6:0] - oldest_seq[6:0]);
  assign free_after_ack = DEPTH_COUNT - (next_seq[6:0] - ack_seq_q[6:0] - 7'd1);
  assign free_after_nak = DEPTH_COUNT - (next_seq[6:0] - nak_seq_q[6:0]);
  assign free_selected = (nak_accept | nak_next) ? free_after_nak : (ack_accept ? free_after_ack : free_keep);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      oldest_seq <= 10'd0;
      next_seq <= 10'd0;
      free_entries <= DEPTH_COUNT;
    end else begin
      oldest_seq <= oldest_seq_next;
      next_seq <= next_seq + {9'd0, number_flit};
      free_entries <= free_selected - {6'd0, number_flit};
    end
  end

  // Write numbered beats as sent
  logic write_enable;
  logic flit_written;

  assign write_enable = advance & enc_valid & enc_numbered;
  assign flit_written = write_enable & (enc_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      write_seq <= 10'd0;
      write_entry <= 7'd0;
    end else if (flit_written) begin
      write_seq <= write_seq + 10'd1;
      write_entry <= (write_entry == LAST_ENTRY) ? 7'd0 : write_entry + 7'd1;
    end
  end

  // Hold the next beat to read
  logic [9:0] read_seq;
  logic [6:0] read_entry;
  logic [1:0] read_beat;
  logic       read_more;
  logic [9:0] read_end;
  logic       restart_pending;
  logic [9:0] restart_seq;
  logic [6:0] restart_entry;

  // Keep the address read last
  logic [6:0] issued_entry;
  logic [1:0] issued_beat;

  // Issue the next read or repeat the last
  // A stalled read is repeated at the same address, because the macro output does not hold.
  logic       read_go;
  logic       read_again;
  logic       read_enable;
  logic [6:0] issue_entry;
  logic [1:0] issue_beat;

  assign read_go = replay_hold & read_more & lane_advance;
  assign read_again = replay_hold & replay_valid & ~lane_advance;
  assign read_enable = read_go | read_again;
  assign issue_entry = read_go ? read_entry : issued_entry;
  assign issue_beat = read_go ? read_beat : issued_beat;

  // Step past an issued beat
  logic [9:0] step_seq;
  logic [6:0] step_entry;
  logic [1:0] step_beat;
  logic       step_more;

  always_comb begin
    step_seq = read_seq;
    step_entry = read_entry;
    step_beat = read_beat;
    step_more = read_more;
    if (read_go) begin
      step_beat = read_beat + 2'd1;
      if (read_beat == 2'd3) begin
        if (read_seq == read_end) begin
          step_more = 1'b0;
        end else begin
          step_seq = read_seq + 10'd1;
          step_entry = (read_entry == LAST_ENTRY) ? 7'd0 : read_entry + 7'd1;
        end
      end
    end
  end

  // Restart at a read flit boundary
  logic       restart_wanted;
  logic [9:0] restart_target_seq;
  logic [6:0] restart_target_entry;
  logic       restart_apply;

  assign restart_wanted = nak_accept | restart_pending;
  assign restart_target_seq = nak_accept ? nak_seq_q : restart_seq;
  assign restart_target_entry = nak_accept ? nak_entry : restart_entry;
  assign restart_apply = restart_wanted & (~step_more | (step_beat == 2'd0));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      read_more <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      read_more <= step_more | restart_apply;
      restart_pending <= restart_wanted & ~restart_apply;
    end
  end

  always_ff @(posedge clk) begin
    if (restart_apply) begin
      read_seq <= restart_target_seq;
      read_entry <= restart_target_entry;
      read_beat <= 2'd0;
    end else begin
      read_seq <= step_seq;
      read_entry <= step_entry;
      read_beat <= step_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (nak_accept) begin
      restart_seq <= nak_seq_q;
      restart_entry <= nak_entry;
    end
  end

  // Start and end the replay
  // The hold rises only when the write stage will hold beat 0 next, so the replay starts at its flit boundary.
  logic write_boundary_next;
  logic hold_rise;
  logic replay_done;

  assign write_boundary_next = advance ? (enc_beat == 2'd3) : (enc_beat == 2'd0);
  assign hold_rise = ~replay_hold & (replay_active | nak_accept) & write_boundary_next;
  assign replay_done = replay_hold & lane_advance & ~read_more & ~restart_wanted;

  // Fix the last flit to replay as the hold rises
  // A flit whose last beat is written at this edge is included, so it never needs a second Nak.
  always_ff @(posedge clk) begin
    if (hold_rise) begin
      read_end <= flit_written ? write_seq : write_seq - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      replay_active <= 1'b0;
      replay_hold <= 1'b0;
      replay_valid <= 1'b0;
    end else begin
      replay_active <= (replay_active | nak_accept) & ~replay_done;
      replay_hold <= replay_hold ? ~replay_done : hold_rise;
      replay_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    issued_entry <= issue_entry;
    issued_beat <= issue_beat;
  end

  // Report status events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_bad <= 1'b0;
      nak_bad <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      ack_bad <= ack_valid_q & ~ack_accept;
      nak_bad <= nak_valid_q & ~nak_accept & ~nak_next;
      replay_start <= nak_accept;
    end
  end

  // Decode the accessed pair
  // Reads and writes never share a cycle, because reads need the replay hold and writes need advance.
  logic [PAIRS-1:0] pair_read;
  logic [PAIRS-1:0] pair_write;
  logic [PAIRS-1:0] pair_enable;
  logic [PAIRS-1:0] pair_read_q;
  logic [5:0]       memory_addr;
  logic [2:0]       issue_pair;
  logic [2:0]       write_pair;

  assign issue_pair = issue_entry[6:4];
  assign write_pair = write_entry[6:4];

  for (genvar p = 0; p < PAIRS; p++) begin : pair
    assign pair_read[p] = read_enable & (issue_pair == 3'(p));
    assign pair_write[p] = write_enable & (write_pair == 3'(p));
    assign pair_enable[p] = pair_read[p] | pair_write[p] | core_rst;
  end

  assign memory_addr = replay_hold ? {issue_entry[3:0], issue_beat} : {write_entry[3:0], enc_beat};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pair_read_q <= '0;
    end else begin
      pair_read_q <= pair_read;
    end
  end

  // Gate each pair's clock by its access
  // Each macro of a pair has its own gate, placed at its clock pin, because one gate driving both
  // rows of the pair sees the whole band height of wire.
  logic [PAIRS-1:0] north_clk;
  logic [PAIRS-1:0] south_clk;

  clock_gate u_north_gate [PAIRS-1:0] (
    .clk       (clk),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (north_clk)
  );

  clock_gate u_south_gate [PAIRS-1:0] (
    .clk       (clk),
    .enable    (pair_enable),
    .scan_en   (scan_en),
    .gated_clk (south_clk)
  );

  // Store beat bits 255:0 north and 511:256 south
  logic [PAIRS*256-1:0] north_rdata;
  logic [PAIRS*256-1:0] south_rdata;

  sram_64x256 u_sram_north [PAIRS-1:0] (
    .clk   (north_clk),
    .read  (pair_read),
    .write (pair_write),
    .addr  (memory_addr),
    .wdata (enc_data[255:0]),
    .rdata (north_rdata)
  );

  sram_64x256 u_sram_south [PAIRS-1:0] (
    .clk   (south_clk),
    .read  (pair_read),
    .write (pair_write),
    .addr  (memory_addr),
    .wdata (enc_data[511:256]),
    .rdata (south_rdata)
  );

  // Merge the read data by pair
  always_comb begin
    replay_data = '0;
    for (int p = 0; p < PAIRS; p++) begin
      replay_data = replay_data | ({512{pair_read_q[p]}} & {south_rdata[256*p +: 256], north_rdata[256*p +: 256]});
    end
  end

endmodule
