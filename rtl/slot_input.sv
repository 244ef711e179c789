// Slot input register and queue

module slot_input (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic [3:0]   slot_valid,
  input  logic [7:0]   slot_kind,
  input  logic [511:0] slot_data,
  output logic         slot_ready,
  input  logic [6:0]   free_entries,
  input  logic [3:0]   headroom,
  input  logic         slot_enable,
  input  logic         replay_active,
  input  logic [3:0]   oldest_taken,
  output logic [3:0]   oldest_valid,
  output logic [3:0]   oldest_short,
  output logic [511:0] oldest_data
);

  localparam int Depth = 10;
  localparam int ReadyLimit = 6;

  // Count valid bits as a thermometer
  // Bit k is set while at least k slots are valid. The sum of products avoids an adder chain.
  function automatic logic [4:0] at_least(input logic [3:0] valid);
    at_least[0] = 1'b1;
    at_least[1] = |valid;
    at_least[2] = (valid[0] & valid[1]) | (valid[0] & valid[2]) | (valid[0] & valid[3])
                | (valid[1] & valid[2]) | (valid[1] & valid[3]) | (valid[2] & valid[3]);
    at_least[3] = (valid[0] & valid[1] & valid[2]) | (valid[0] & valid[1] & valid[3])
                | (valid[0] & valid[2] & valid[3]) | (valid[1] & valid[2] & valid[3]);
    at_least[4] = &valid;
  endfunction

  logic [3:0]         input_valid;
  logic [7:0]         input_kind;
  logic [511:0]       input_data;
  logic [3:0]         input_short;
  logic [3:0]         input_rank_is [4];
  logic [4:0]         input_at_least;
  logic [4:0]         input_count_is;

  logic [Depth-1:0]   head;
  logic [Depth-1:0]   tail;
  logic [Depth-1:0]   filled;
  logic [3:0]         filled_exactly;
  logic [3:0]         filled_exactly_next;
  logic [Depth+3:0]   waiting;
  logic [4:0]         take_is;
  logic [Depth-1:0]   head_next;
  logic [Depth-1:0]   tail_next;
  logic [Depth-1:0]   filled_next;
  logic [3:0]         arriving_valid;
  logic [4:0]         arriving_at_least;
  logic               ready_room;
  logic               ready_next;

  logic [127:0]       queue_data [Depth];
  logic [Depth-1:0]   queue_short;
  logic [Depth-1:0]   head_shifted [5];
  logic [Depth-1:0]   tail_shifted [5];
  logic [4*Depth-1:0] write_match;
  logic [Depth-1:0]   write_enable;
  logic [127:0]       write_data [Depth];
  logic [Depth-1:0]   write_short;

  logic [Depth-1:0]   queue_select [4];
  logic [Depth-1:0]   queue_select_next [4];
  logic [15:0]        input_select;

  // Capture valid bits of accepted groups
  always_ff @(posedge clk) begin
    if (core_rst) begin
      input_valid <= '0;
    end else begin
      input_valid <= arriving_valid;
    end
  end

  // Capture kinds
  always_ff @(posedge clk) begin
    input_kind <= slot_kind;
  end

  // Capture data while ready
  for (genvar group = 0; group < 8; group++) begin : input_group
    logic        gated_clk;
    logic [63:0] word;

    clock_gate gate (
      .clk       (clk),
      .enable    (slot_ready),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= slot_data[64*group +: 64];
    end

    assign input_data[64*group +: 64] = word;
  end

  // Decode the input slots
  for (genvar slot = 0; slot < 4; slot++) begin : input_decode
    assign input_short[slot] = input_kind[2*slot +: 2] == 2'b01;
  end

  assign input_rank_is[0] = 4'b0001;
  assign input_rank_is[1] = input_valid[0] ? {input_rank_is[0][2:0], 1'b0} : input_rank_is[0];
  assign input_rank_is[2] = input_valid[1] ? {input_rank_is[1][2:0], 1'b0} : input_rank_is[1];
  assign input_rank_is[3] = input_valid[2] ? {input_rank_is[2][2:0], 1'b0} : input_rank_is[2];

  assign input_at_least = at_least(input_valid);
  assign input_count_is = input_at_least & ~{1'b0, input_at_least[4:1]};

  // Count queued and input slots together
  // Occupancy is a thermometer (filled[k] while the queue holds more than k slots), so the pointer loop has no adder.
  always_comb begin
    for (int position = 0; position < Depth + 4; position++) begin
      waiting[position] = 1'b0;
      for (int value = 0; value < 5; value++) begin
        if (position < value) begin
          waiting[position] |= input_at_least[value];
        end else if (position - value < Depth) begin
          waiting[position] |= input_at_least[value] & filled[position-value];
        end
      end
    end
  end

  assign oldest_valid = waiting[3:0];

  // Select the input slots among the four oldest
  // Waiting slot j is queue entry head + j while the queue holds more than j slots,
  // else the valid input slot of rank j - count.
  for (genvar position = 0; position < 4; position++) begin : input_pick
    for (genvar slot = 0; slot < 4; slot++) begin : slot_match
      logic [position:0] rank_match;

      for (genvar value = 0; value <= position; value++) begin : count_match
        assign rank_match[value] = filled_exactly[value] & input_rank_is[slot][position-value];
      end

      assign input_select[4*position + slot] = input_valid[slot] & |rank_match;
    end
  end

  // Multiplex the oldest slots
  always_comb begin
    oldest_data = '0;
    oldest_short = '0;
    for (int position = 0; position < 4; position++) begin
      for (int entry = 0; entry < Depth; entry++) begin
        oldest_data[128*position +: 128] |= queue_data[entry] & {128{queue_select[position][entry]}};
        oldest_short[position] |= queue_short[entry] & queue_select[position][entry];
      end
      for (int slot = 0; slot < 4; slot++) begin
        oldest_data[128*position +: 128] |= input_data[128*slot +: 128] & {128{input_select[4*position + slot]}};
        oldest_short[position] |= input_short[slot] & input_select[4*position + slot];
      end
    end
  end

  // Rotate the pointers
  assign head_shifted[0] = head;
  assign head_shifted[1] = {head[Depth-2:0], head[Depth-1]};
  assign head_shifted[2] = {head[Depth-3:0], head[Depth-1:Depth-2]};
  assign head_shifted[3] = {head[Depth-4:0], head[Depth-1:Depth-3]};
  assign head_shifted[4] = {head[Depth-5:0], head[Depth-1:Depth-4]};
  assign tail_shifted[0] = tail;
  assign tail_shifted[1] = {tail[Depth-2:0], tail[Depth-1]};
  assign tail_shifted[2] = {tail[Depth-3:0], tail[Depth-1:Depth-2]};
  assign tail_shifted[3] = {tail[Depth-4:0], tail[Depth-1:Depth-3]};
  assign tail_shifted[4] = {tail[Depth-5:0], tail[Depth-1:Depth-4]};

  // Write every valid input slot behind the tail
  // Slots that the current beat takes are written as well, into entries that the head passes at the same edge.
  // This keeps the write enables off the pointer loop.
  for (genvar entry = 0; entry < Depth; entry++) begin : write_select
    logic [3:0] tail_behind;

    assign tail_behind = {tail[(entry + Depth - 3) % Depth], tail[(entry + Depth - 2) % Depth],
                          tail[(entry + Depth - 1) % Depth], tail[entry]};

    for (genvar slot = 0; slot < 4; slot++) begin : slot_write
      assign write_match[4*entry + slot] = input_valid[slot] & |(input_rank_is[slot] & tail_behind);
    end

    assign write_enable[entry] = |write_match[4*entry +: 4];
  end

  always_comb begin
    for (int entry = 0; entry < Depth; entry++) begin
      write_data[entry] = '0;
      write_short[entry] = 1'b0;
      for (int slot = 0; slot < 4; slot++) begin
        write_data[entry] |= input_data[128*slot +: 128] & {128{write_match[4*entry + slot]}};
        write_short[entry] |= input_short[slot] & write_match[4*entry + slot];
      end
    end
  end

  // Store queue entries
  for (genvar entry = 0; entry < Depth; entry++) begin : queue_entry
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_word;
    logic [63:0] high_word;
    logic        short_flag;

    clock_gate low_gate (
      .clk       (clk),
      .enable    (write_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    clock_gate high_gate (
      .clk       (clk),
      .enable    (write_enable[entry]),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= write_data[entry][63:0];
    end

    always_ff @(posedge high_clk) begin
      high_word  <= write_data[entry][127:64];
      short_flag <= write_short[entry];
    end

    assign queue_data[entry] = {high_word, low_word};
    assign queue_short[entry] = short_flag;
  end

  // Decode the slots taken by the packer
  assign take_is[0] = ~oldest_taken[0];
  assign take_is[1] = oldest_taken[0] & ~oldest_taken[1];
  assign take_is[2] = oldest_taken[1] & ~oldest_taken[2];
  assign take_is[3] = oldest_taken[2] & ~oldest_taken[3];
  assign take_is[4] = oldest_taken[3];

  // Advance head, tail and occupancy
  always_comb begin
    head_next = '0;
    filled_next = '0;
    for (int value = 0; value < 5; value++) begin
      head_next |= head_shifted[value] & {Depth{take_is[value]}};
      filled_next |= waiting[value +: Depth] & {Depth{take_is[value]}};
    end
  end

  always_comb begin
    tail_next = '0;
    for (int value = 0; value < 5; value++) begin
      tail_next |= tail_shifted[value] & {Depth{input_count_is[value]}};
    end
  end

  // Count the group accepted at this edge
  // Ready counts the slots that the input register holds after the edge, so slot_valid also feeds this
  // small term beside its pin register.
  assign arriving_valid = slot_valid & {4{slot_ready}};

  assign arriving_at_least = at_least(arriving_valid);

  // Decide ready for the next edge
  always_comb begin
    ready_room = 1'b1;
    for (int value = 0; value < 5; value++) begin
      ready_room &= ~(arriving_at_least[value] & filled_next[ReadyLimit-value]);
    end
  end

  // Keep two entries free for a ready edge, so that the flit whose beat 0
  // follows an accepted slot is always numbered and the slot never waits
  // behind an idle flit
  assign ready_next = slot_enable
                    & ~replay_active
                    & (free_entries >= 7'd2)
                    & (free_entries >= {3'b0, headroom})
                    & ready_room;

  // Prepare the read selects of the next cycle
  // The queue selects and the small count decode are registered because each select drives a whole 128-bit slot.
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      for (int entry = 0; entry < Depth; entry++) begin
        queue_select_next[position][entry] = filled_next[position] & head_next[(entry - position + Depth) % Depth];
      end
    end
  end

  assign filled_exactly_next[0] = ~filled_next[0];
  assign filled_exactly_next[1] = filled_next[0] & ~filled_next[1];
  assign filled_exactly_next[2] = filled_next[1] & ~filled_next[2];
  assign filled_exactly_next[3] = filled_next[2] & ~filled_next[3];

  // Update pointers and ready
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head           <= Depth'(1);
      tail           <= Depth'(1);
      filled         <= '0;
      filled_exactly <= 4'b0001;
      slot_ready     <= 1'b0;
    end else begin
      head           <= head_next;
      tail           <= tail_next;
      filled         <= filled_next;
      filled_exactly <= filled_exactly_next;
      slot_ready     <= ready_next;
    end
  end

  // Update read selects
  always_ff @(posedge clk) begin
    for (int position = 0; position < 4; position++) begin
      if (core_rst) begin
        queue_select[position] <= '0;
      end else begin
        queue_select[position] <= queue_select_next[position];
      end
    end
  end

  // Check occupancy, take count and absent slots
  always @(posedge clk) begin
    if (!core_rst) begin
      assert (!waiting[Depth])
        else $error("slot queue and input register hold more than %0d slots", Depth);
      assert ((oldest_taken & ~waiting[3:0]) == 4'b0000)
        else $error("packer takes slots %b of %b waiting", oldest_taken, waiting[3:0]);
      for (int position = 0; position < 4; position++) begin
        assert (oldest_valid[position] || (oldest_data[128*position +: 128] == '0 && !oldest_short[position]))
          else $error("absent waiting slot %0d does not read as zero", position);
      end
    end
  end

endmodule
