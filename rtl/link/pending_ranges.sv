// Pending ranges: missing runs held until the top takes them. One comparator
// walks the entries a cycle each, checks each scanner event against all of
// them in one round and offers untaken entries to the top. An entry counts as
// taken when the top has its last beat, and is then freed by the retry tick
// at which it expires, so an open gap is sent again.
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
  output logic        busy,
  output logic        ageing
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Entries
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_taken;
  logic [5:0]         entry_stream [ENTRIES];
  logic [31:0]        entry_first  [ENTRIES];
  logic [9:0]         entry_count  [ENTRIES];
  logic [7:0]         entry_expiry [ENTRIES];

  // Restart and expiry, all entries at once
  logic [7:0]         tick_count;
  logic [7:0]         tick_next;
  logic [ENTRIES-1:0] restart_drop;
  logic [ENTRIES-1:0] expired;

  assign tick_next = tick_count + 8'd1;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      restart_drop[i] = restart_write && (entry_stream[i] == restart_stream);
      expired[i]      = tick && entry_taken[i] && (entry_expiry[i] == tick_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 8'd0;
    end else if (tick) begin
      tick_count <= tick_next;
    end
  end

  // Event in progress
  logic                   event_active;
  logic [INDEX_WIDTH-1:0] event_steps;
  logic [5:0]             active_stream;
  logic [31:0]            active_value;
  logic [9:0]             active_count;
  logic                   active_run;
  logic                   active_head;
  logic                   active_held;
  logic                   event_kill;
  logic                   event_last;
  logic                   event_finish;

  logic                   allocate_next;
  logic                   allocate;
  logic [INDEX_WIDTH-1:0] allocate_index;

  // Entry on offer
  logic                   offer_live;
  logic [INDEX_WIDTH-1:0] offer_index;

  // Walk
  // The fields of the entry under the pointer are registered, so the compare
  // of a cycle concerns the entry that the pointer showed a cycle before.
  // Valid and taken are read at that place when they are used, so a change
  // in between is seen; the other fields change only when an entry is
  // allocated, which is passed on at once.
  logic [ENTRIES-1:0]     untaken_entries;
  logic [ENTRIES-1:0]     offered_entry;
  logic                   walking;
  logic [INDEX_WIDTH-1:0] pointer;
  logic [INDEX_WIDTH-1:0] here;
  logic                   here_valid;
  logic                   here_taken;
  logic [5:0]             here_stream;
  logic [31:0]            here_first;
  logic [9:0]             here_count;

  logic                   here_dropped;
  logic [5:0]             pointer_stream;
  logic [31:0]            pointer_first;
  logic [9:0]             pointer_count;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      offered_entry[i] = offer_live && (offer_index == INDEX_WIDTH'(i));
    end
  end

  assign untaken_entries = entry_valid & ~entry_taken & ~offered_entry;

  always_comb begin
    here_valid     = 1'b0;
    here_taken     = 1'b0;
    here_dropped   = 1'b0;
    pointer_stream = 6'd0;
    pointer_first  = 32'd0;
    pointer_count  = 10'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (here == INDEX_WIDTH'(i)) begin
        here_valid   = entry_valid[i];
        here_taken   = entry_taken[i];
        here_dropped = restart_drop[i];
      end
      if (pointer == INDEX_WIDTH'(i)) begin
        pointer_stream = entry_stream[i];
        pointer_first  = entry_first[i];
        pointer_count  = entry_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && (allocate_index == pointer)) begin
      here_stream <= active_stream;
      here_first  <= active_value;
      here_count  <= active_count;
    end else begin
      here_stream <= pointer_stream;
      here_first  <= pointer_first;
      here_count  <= pointer_count;
    end
  end

  assign walking     = event_active || event_valid || (untaken_entries != '0);
  assign event_ready = !event_active && !event_finish;
  assign event_kill  = restart_write && (restart_stream == active_stream);
  assign event_last  = event_active && (event_steps == INDEX_WIDTH'(ENTRIES - 1));

  // Compare with the entry under the pointer
  // The outcome is registered and applied a cycle later. A passed entry is
  // dropped only if it is still untaken then. If it is on offer by then, it
  // is left to the beat output, which withdraws the offer unless beat 0 has
  // gone.
  logic [31:0]            distance;
  logic                   same_stream;
  logic                   below_count;
  logic                   held_result;
  logic                   passed_result;
  logic [INDEX_WIDTH-1:0] result_index;
  logic                   result_offered;
  logic                   passed_here;

  assign distance    = active_value - here_first;
  assign same_stream = event_active && here_valid && (here_stream == active_stream);
  assign below_count = (distance[31:10] == 22'd0) && (distance[9:0] < here_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_result   <= 1'b0;
      passed_result <= 1'b0;
      event_finish  <= 1'b0;
    end else begin
      held_result   <= same_stream && below_count;
      passed_result <= same_stream && active_head && (distance != 32'd0) && !distance[31];
      event_finish  <= event_last && !event_kill;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= here;
  end

  assign result_offered = offer_live && (result_index == offer_index);

  always_comb begin
    passed_here = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (result_index == INDEX_WIDTH'(i)) begin
        passed_here = passed_result && entry_valid[i] && !entry_taken[i] && !result_offered;
      end
    end
  end

  // Free entry for a new run, taken in the cycle after the round
  logic                   free_found;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   run_new;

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

  assign run_new = event_finish && !event_kill && active_run && !active_held && !held_result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocate_next <= 1'b0;
    end else begin
      allocate_next <= run_new && free_found;
    end
  end

  assign allocate = allocate_next && !event_kill;

  always_ff @(posedge clk) begin
    allocate_index <= free_index;
  end

  // Beat output
  // The offered entry stays untaken until beat 3 goes. If head passes it or
  // its stream is restarted before beat 0 has gone, we withdraw the offer and
  // drop the entry. Once beat 0 has gone the range is sent whole, and the
  // entry is marked taken at beat 3 unless a restart has dropped it.
  logic        load;
  logic        beat_done;
  logic        take;
  logic        offer_restarted;
  logic        withdraw;
  logic [1:0]  beat;
  logic [15:0] first_high;
  logic [9:0]  out_count;
  logic [5:0]  out_stream;

  assign beat_done       = range_valid && range_ready;
  assign take            = beat_done && range_last && offer_live;
  assign offer_restarted = offer_live && restart_write && (restart_stream == out_stream);
  assign withdraw        = range_valid && !range_ready && (beat == 2'd0) &&
                           ((passed_result && result_offered) || offer_restarted);
  assign load            = here_valid && !here_taken && !here_dropped &&
                           !(offer_live && (here == offer_index)) &&
                           (!range_valid || (beat_done && range_last));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
      range_last  <= 1'b0;
      beat        <= 2'd0;
      offer_live  <= 1'b0;
    end else begin
      if (load) begin
        range_valid <= 1'b1;
        range_last  <= 1'b0;
        beat        <= 2'd0;
        offer_live  <= 1'b1;
      end else if (withdraw) begin
        range_valid <= 1'b0;
        offer_live  <= 1'b0;
      end else begin
        if (beat_done) begin
          range_valid <= !range_last;
          range_last  <= (beat == 2'd2);
          beat        <= beat + 2'd1;
        end
        if (offer_restarted || (beat_done && range_last)) begin
          offer_live <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      range_data  <= here_first[15:0];
      first_high  <= here_first[31:16];
      out_count   <= here_count;
      out_stream  <= here_stream;
      offer_index <= here;
    end else if (beat_done) begin
      case (beat)
        2'd0:    range_data <= first_high;
        2'd1:    range_data <= {6'd0, out_count};
        default: range_data <= {10'd0, out_stream};
      endcase
    end
  end

  // Walk and event sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer      <= '0;
      here         <= '0;
      event_active <= 1'b0;
      event_steps  <= '0;
      active_held  <= 1'b0;
    end else begin
      here <= pointer;
      if (walking) begin
        pointer <= (pointer == INDEX_WIDTH'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
      end
      if (event_valid && event_ready) begin
        event_active <= !(restart_write && (restart_stream == event_stream));
        event_steps  <= '0;
        active_held  <= 1'b0;
      end else if (event_active) begin
        event_steps <= event_steps + 1'b1;
        active_held <= active_held || held_result;
        if (event_last || event_kill) begin
          event_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_valid && event_ready) begin
      active_stream <= event_stream;
      active_value  <= event_value;
      active_count  <= event_count;
      active_run    <= event_run;
      active_head   <= event_head;
    end
  end

  // Entry updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_taken <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate && (allocate_index == INDEX_WIDTH'(i))) begin
          entry_valid[i] <= 1'b1;
          entry_taken[i] <= 1'b0;
        end else if (restart_drop[i] || expired[i] || ((result_index == INDEX_WIDTH'(i)) && passed_here) ||
                     (offered_entry[i] && withdraw)) begin
          entry_valid[i] <= 1'b0;
          entry_taken[i] <= 1'b0;
        end else if (offered_entry[i] && take) begin
          entry_taken[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate && (allocate_index == INDEX_WIDTH'(i))) begin
        entry_stream[i] <= active_stream;
        entry_first[i]  <= active_value;
        entry_count[i]  <= active_count;
      end
      if (offered_entry[i] && take) begin
        entry_expiry[i] <= (tick ? tick_next : tick_count) + retry_ticks;
      end
    end
  end

  // Counters and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_found <= 1'b0;
      count_sent  <= 1'b0;
      count_lost  <= 1'b0;
      changed     <= 1'b0;
    end else begin
      count_found <= allocate;
      count_sent  <= beat_done && range_last;
      count_lost  <= run_new && !free_found;
      changed     <= allocate || passed_here || withdraw || (((restart_drop | expired) & entry_valid) != '0);
    end
  end

  assign ageing = (entry_taken != '0);

  // Busy
  // An entry that expires in a retry tick keeps us busy until the change has
  // reached the scanner, because the gate may be open for the tick alone.
  assign busy = (untaken_entries != '0) || range_valid || event_active || event_finish || allocate_next ||
                (expired != '0) || changed;

endmodule
