// Pending ranges: missing runs held until the top takes them.
// A scanner event is compared with every entry in one cycle and applied in
// the next. A run is ignored when its first sequence lies inside an entry of
// its stream, and otherwise takes the lowest free entry. A head move drops the
// untaken entries of the stream that head has passed. Taken entries age by
// retry ticks and are freed when the interval is over, so an open gap is
// found and sent again.
module pending_ranges #(
  parameter int ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // scanner events
  input  logic        event_valid,
  output logic        event_ready,
  input  logic [5:0]  event_stream,
  input  logic [31:0] event_value,
  input  logic [9:0]  event_count,
  input  logic        event_run,
  input  logic        event_head,

  input  logic        restart_write,
  input  logic [5:0]  restart_stream,
  input  logic        tick,
  input  logic [7:0]  retry_ticks,

  // range beats to the top
  output logic        range_valid,
  input  logic        range_ready,
  output logic [15:0] range_data,
  output logic        range_last,

  output logic        count_found,
  output logic        count_sent,
  output logic        count_lost,
  output logic        changed,
  output logic        untaken,
  output logic        ageing
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_taken;
  logic [5:0]         entry_stream [ENTRIES];
  logic [31:0]        entry_first  [ENTRIES];
  logic [9:0]         entry_count  [ENTRIES];
  logic [7:0]         entry_age    [ENTRIES];

  // Event compare stage
  logic        compare_valid;
  logic [5:0]  compare_stream;
  logic [31:0] compare_value;
  logic [9:0]  compare_count;
  logic        compare_run;
  logic        compare_head;

  assign event_ready = !compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= event_valid && event_ready &&
                       !(restart_write && (restart_stream == event_stream));
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      compare_stream <= event_stream;
      compare_value  <= event_value;
      compare_count  <= event_count;
      compare_run    <= event_run;
      compare_head   <= event_head;
    end
  end

  // Inside and passed tests, one subtractor an entry
  logic [ENTRIES-1:0] held;
  logic [ENTRIES-1:0] passed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [31:0] distance;
      logic        same;
      logic        below_count;
      distance    = compare_value - entry_first[i];
      same        = entry_valid[i] && (entry_stream[i] == compare_stream);
      below_count = (distance[31:10] == 22'd0) && (distance[9:0] < entry_count[i]);
      held[i]   = same && below_count;
      passed[i]   = same && !entry_taken[i] && !below_count && !distance[31];
    end
  end

  // Apply stage
  logic               apply_valid;
  logic [5:0]         apply_stream;
  logic [31:0]        apply_value;
  logic [9:0]         apply_count;
  logic               apply_run;
  logic [ENTRIES-1:0] apply_drop;
  logic               apply_held;
  logic               apply_kill;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= compare_valid && !(restart_write && (restart_stream == compare_stream));
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      apply_stream <= compare_stream;
      apply_value  <= compare_value;
      apply_count  <= compare_count;
      apply_run    <= compare_run;
      apply_drop   <= compare_head ? passed : '0;
      apply_held   <= |held;
    end
  end

  assign apply_kill = restart_write && (restart_stream == apply_stream);

  // Free entry for a new run
  logic                   free_found;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   allocate;

  always_comb begin
    free_found = 1'b0;
    free_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_found = 1'b1;
        free_index = INDEX_WIDTH'(i);
      end
    end
  end

  assign allocate = apply_valid && !apply_kill && apply_run && !apply_held && free_found;

  // Oldest-index untaken entry for the top
  logic                   offer_found;
  logic [INDEX_WIDTH-1:0] offer_index;
  logic                   load;

  always_comb begin
    offer_found = 1'b0;
    offer_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i] && !entry_taken[i]) begin
        offer_found = 1'b1;
        offer_index = INDEX_WIDTH'(i);
      end
    end
  end

  // Beat output
  logic [1:0]  beat;
  logic [15:0] first_high;
  logic [9:0]  out_count;
  logic [5:0]  out_stream;
  logic        beat_done;

  assign beat_done = range_valid && range_ready;
  assign load      = offer_found && (!range_valid || (beat_done && range_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_last  <= 1'b0;
      beat        <= 2'd0;
    end else begin
      if (load) begin
        range_valid <= 1'b1;
        range_last  <= 1'b0;
        beat        <= 2'd0;
      end else if (beat_done) begin
        range_valid <= !range_last;
        range_last  <= (beat == 2'd2);
        beat        <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      range_data <= entry_first[offer_index][15:0];
      first_high <= entry_first[offer_index][31:16];
      out_count  <= entry_count[offer_index];
      out_stream <= entry_stream[offer_index];
    end else if (beat_done) begin
      case (beat)
        2'd0:    range_data <= first_high;
        2'd1:    range_data <= {6'd0, out_count};
        default: range_data <= {10'd0, out_stream};
      endcase
    end
  end

  // Entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_taken <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && (free_index == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_taken[i] <= 1'b0;
        end else if (restart_write && (restart_stream == entry_stream[i])) begin
          entry_valid[i] <= 1'b0;
        end else if (apply_valid && apply_drop[i] && !entry_taken[i]) begin
          entry_valid[i] <= 1'b0;
        end else if (tick && entry_taken[i] && (entry_age[i] <= 8'd1)) begin
          entry_valid[i] <= 1'b0;
          entry_taken[i] <= 1'b0;
        end else if (load && (offer_index == INDEX_WIDTH'(i))) begin
          entry_taken[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && (free_index == INDEX_WIDTH'(i))) begin
        entry_stream[i] <= apply_stream;
        entry_first[i]  <= apply_value;
        entry_count[i]  <= apply_count;
      end
      if (load && (offer_index == INDEX_WIDTH'(i))) begin
        entry_age[i] <= retry_ticks;
      end else if (tick && entry_taken[i]) begin
        entry_age[i] <= entry_age[i] - 8'd1;
      end
    end
  end

  // Counters and status
  logic entry_freed;

  always_comb begin
    entry_freed = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && restart_write && (restart_stream == entry_stream[i])) begin
        entry_freed = 1'b1;
      end
      if (entry_valid[i] && apply_valid && apply_drop[i] && !entry_taken[i]) begin
        entry_freed = 1'b1;
      end
      if (entry_valid[i] && tick && entry_taken[i] && (entry_age[i] <= 8'd1)) begin
        entry_freed = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_found <= 1'b0;
      count_sent  <= 1'b0;
      count_lost  <= 1'b0;
      changed     <= 1'b0;
    end else begin
      count_found <= allocate;
      count_sent  <= beat_done && range_last;
      count_lost  <= apply_valid && !apply_kill && apply_run && !apply_held && !free_found;
      changed     <= allocate || entry_freed;
    end
  end

  assign untaken = offer_found || range_valid || compare_valid || apply_valid;
  assign ageing  = |entry_taken;

endmodule
