// Touch table access, weight, key hash, time ticks and in-order dispatch.
module top_event_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         head_valid,
  input  logic [127:3] head_event,
  output logic         pop,
  input  logic         clear_active,
  input  logic [7:0]   clear_address,
  output logic [1:0]   touch_ce,
  output logic         touch_we,
  output logic [7:0]   touch_addr,
  output logic [63:0]  touch_wdata,
  // Touch entries use bits 49:0, and bits above are written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  touch_rdata0,
  input  logic [63:0]  touch_rdata1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]   room,
  output logic [3:0]   push,
  output logic [117:0] push_command
);

  localparam logic [2:0] ADD = 3'd0;
  localparam logic [2:0] BOOK_TOP = 3'd3;
  localparam logic [2:0] CONFIG = 3'd4;
  localparam logic [2:0] TICK = 3'd5;
  localparam logic [7:0] HASH_SEED_ADDRESS = 8'h00;
  localparam logic [7:0] WEIGHT_SHIFT_ADDRESS = 8'h01;

  logic         advance;
  logic         advance_clk;            // data registers of stages 3 to 5

  // configuration and time step
  logic [31:0]  hash_seed_q;
  logic [4:0]   weight_shift_q;
  logic         step_seen_q;
  logic [10:0]  last_step_q;
  logic [20:0]  last_offset_q;

  // stage 3, touch-table address
  logic         stage3_valid_q;
  logic [127:3] stage3_event_q;
  logic [2:0]   stage3_type;
  logic         stage3_add;
  logic         stage3_config;
  logic         stage3_timed;
  logic         stage3_side;
  logic [10:0]  stage3_step;
  logic [20:0]  stage3_offset;
  logic         stage3_new_step;
  logic         stage3_earlier;
  logic         stage3_tick;
  logic         stage3_wrapped;         // same step, lower offset
  logic [31:0]  stage3_time;            // timestamp, or register data
  logic [49:0]  touch_entry;
  logic [23:0]  price;
  logic [23:0]  minuend;
  logic [23:0]  subtrahend;
  logic [24:0]  difference;
  logic         touch_valid;

  // stage 4, touch data and distance
  logic         stage4_valid_q;
  logic         stage4_tick_q;
  logic         stage4_wrapped_q;
  logic [2:0]   stage4_type_q;
  logic         stage4_side_q;
  logic [8:0]   stage4_instrument_q;
  logic [15:0]  stage4_participant_q;
  logic [19:0]  stage4_reference_q;
  logic [19:0]  stage4_quantity_q;
  logic [31:0]  stage4_time_q;
  logic [23:0]  stage4_distance_q;
  logic         stage4_negative_q;
  logic         stage4_weighted_q;      // an add with a valid touch on its side
  logic         stage4_config;
  logic [23:0]  shifted_distance;
  logic         far;                    // eight or more halvings
  logic [7:0]   near_weight;
  logic [7:0]   weight;
  logic [7:0]   stage4_slot;            // weight, or register address

  // stage 5, weight and key hash
  logic         stage5_valid_q;
  logic         stage5_tick_q;
  logic         stage5_wrapped_q;
  logic [2:0]   stage5_type_q;
  logic         stage5_side_q;
  logic [8:0]   stage5_instrument_q;
  logic [15:0]  stage5_participant_q;
  logic [19:0]  stage5_reference_q;
  logic [19:0]  stage5_quantity_q;
  logic [31:0]  stage5_time_q;
  logic [7:0]   stage5_slot_q;
  logic [1:0]   shard;
  logic [8:0]   key_index;

  // dispatch
  logic [3:0]   target;
  logic         fits;
  logic         all_room;
  logic         early_tick;
  logic         late_tick;
  logic         tick;
  logic         send;
  logic [31:0]  tick_time;
  logic         tick_wrapped;

  // touch-table access
  logic [2:0]   head_type;
  logic         read_head;
  logic         write_head;
  logic         read_again;
  logic         access;
  logic [8:0]   access_instrument;

  // STAGE 3
  // Stages 3 to 5 move together, and their data registers are clocked only
  // when they advance.
  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage3_valid_q <= 1'b0;
    else if (advance)
      stage3_valid_q <= head_valid;
  end

  always_ff @(posedge advance_clk) begin
    stage3_event_q <= head_event;
  end

  assign stage3_type = stage3_event_q[127:125];
  assign stage3_add = (stage3_type == ADD);
  assign stage3_config = (stage3_type == CONFIG);
  assign stage3_timed = !stage3_type[2];
  assign stage3_side = stage3_event_q[124];
  assign stage3_step = stage3_event_q[34:24];
  assign stage3_offset = stage3_event_q[23:3];
  assign stage3_time = stage3_config ? stage3_event_q[106:75] : stage3_event_q[34:3];

  // distance from the touch
  assign touch_entry = stage3_event_q[123] ? touch_rdata1[49:0] : touch_rdata0[49:0];
  assign price = stage3_event_q[78:55];
  assign minuend = stage3_side ? price : touch_entry[23:0];
  assign subtrahend = stage3_side ? touch_entry[47:24] : price;
  assign difference = {1'b0, minuend} - {1'b0, subtrahend};
  assign touch_valid = stage3_side ? touch_entry[49] : touch_entry[48];

  // time step of the last timestamped event
  // The step is tracked where events enter stage 4, which sees them in
  // stream order, so a tick can leave ahead of its event from stage 4.
  // The true gap between timestamped events is below 2^32 us, so a lower
  // offset in the same step can only follow a gap of nearly 2^32 us, and its
  // tick is flagged for the shards to clear.
  assign stage3_new_step = stage3_step != last_step_q;
  assign stage3_earlier = stage3_offset < last_offset_q;
  assign stage3_tick = stage3_timed && (!step_seen_q || stage3_new_step || stage3_earlier);
  assign stage3_wrapped = step_seen_q && !stage3_new_step && stage3_earlier;

  always_ff @(posedge clk) begin
    if (!rst_n)
      step_seen_q <= 1'b0;
    else if (advance && stage3_valid_q && stage3_timed)
      step_seen_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (advance && stage3_valid_q && stage3_timed) begin
      last_step_q <= stage3_step;
      last_offset_q <= stage3_offset;
    end
  end

  // hash seed
  // The seed is written while the packet sits in stage 3, so the event
  // behind it hashes with the new value.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hash_seed_q <= '0;
    else if (stage3_valid_q && stage3_config && (stage3_event_q[114:107] == HASH_SEED_ADDRESS))
      hash_seed_q <= stage3_event_q[106:75];
  end

  top_key_hash u_key_hash (
    .clk         (advance_clk),
    .seed        (hash_seed_q),
    .participant (stage3_event_q[114:99]),
    .instrument  (stage3_event_q[123:115]),
    .shard       (shard),
    .key_index   (key_index)
  );

  // STAGE 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid_q <= 1'b0;
      stage4_tick_q <= 1'b0;
    end else if (advance) begin
      stage4_valid_q <= stage3_valid_q;
      stage4_tick_q <= stage3_valid_q && stage3_tick;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage4_type_q <= stage3_type;
    stage4_side_q <= stage3_side;
    stage4_instrument_q <= stage3_event_q[123:115];
    stage4_participant_q <= stage3_event_q[114:99];
    stage4_reference_q <= stage3_event_q[98:79];
    stage4_quantity_q <= stage3_event_q[54:35];
    stage4_time_q <= stage3_time;
    stage4_wrapped_q <= stage3_wrapped;
    stage4_distance_q <= difference[23:0];
    stage4_negative_q <= difference[24];
    stage4_weighted_q <= stage3_add && touch_valid;
  end

  assign stage4_config = (stage4_type_q == CONFIG);

  // weight shift
  always_ff @(posedge clk) begin
    if (!rst_n)
      weight_shift_q <= 5'd4;
    else if (stage4_valid_q && stage4_config && (stage4_participant_q[15:8] == WEIGHT_SHIFT_ADDRESS))
      weight_shift_q <= stage4_time_q[4:0];
  end

  // weight
  assign shifted_distance = stage4_distance_q >> weight_shift_q;
  assign far = (shifted_distance[23:3] != 21'b0);
  assign near_weight = 8'hFF >> shifted_distance[2:0];

  always_comb begin
    if (!stage4_weighted_q)
      weight = 8'h00;
    else if (stage4_negative_q)
      weight = 8'hFF;
    else if (far)
      weight = 8'h00;
    else
      weight = near_weight;
  end

  assign stage4_slot = stage4_config ? stage4_participant_q[15:8] : weight;

  // STAGE 5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid_q <= 1'b0;
      stage5_tick_q <= 1'b0;
    end else if (advance) begin
      stage5_valid_q <= stage4_valid_q;
      stage5_tick_q <= stage4_tick_q && !early_tick;
    end else if (late_tick) begin
      stage5_tick_q <= 1'b0;
    end
  end

  always_ff @(posedge advance_clk) begin
    stage5_type_q <= stage4_type_q;
    stage5_side_q <= stage4_side_q;
    stage5_instrument_q <= stage4_instrument_q;
    stage5_participant_q <= stage4_participant_q;
    stage5_reference_q <= stage4_reference_q;
    stage5_quantity_q <= stage4_quantity_q;
    stage5_time_q <= stage4_time_q;
    stage5_wrapped_q <= stage4_wrapped_q;
    stage5_slot_q <= stage4_slot;
  end

  // DISPATCH
  // Configuration goes to every shard and book-top updates to none.
  always_comb begin
    if (stage5_type_q == CONFIG)
      target = 4'b1111;
    else if (stage5_type_q == BOOK_TOP)
      target = 4'b0000;
    else
      target = 4'b0001 << shard;
  end

  assign all_room = &room;
  assign fits = &(room | ~target);

  // A tick leaves from stage 4 when stage 5 is empty, so an event sent
  // alone pays no cycle for it. Otherwise the event waits one cycle in
  // stage 5 behind its tick.
  assign early_tick = stage4_valid_q && stage4_tick_q && !stage5_valid_q && all_room;
  assign late_tick = stage5_valid_q && stage5_tick_q && all_room;
  assign tick = early_tick || late_tick;
  assign send = stage5_valid_q && !stage5_tick_q && fits;
  assign advance = !stage5_valid_q || send;

  always_comb begin
    if (tick)
      push = 4'b1111;
    else if (send)
      push = target;
    else
      push = 4'b0000;
  end

  assign tick_time = stage5_valid_q ? stage5_time_q : stage4_time_q;
  assign tick_wrapped = stage5_valid_q ? stage5_wrapped_q : stage4_wrapped_q;

  always_comb begin
    if (tick)
      push_command = {TICK, tick_wrapped, 57'b0, tick_time, 25'b0};
    else
      push_command = {stage5_type_q, stage5_side_q, key_index, stage5_reference_q, stage5_slot_q,
                      stage5_quantity_q, stage5_time_q, stage5_participant_q, stage5_instrument_q};
  end

  // TOUCH TABLE PORT
  // A book-top update writes at the edge it leaves the FIFO, so an add right
  // behind it already reads the new entry. A held add reads again every
  // cycle because the macro output is valid for one cycle only.
  assign pop = advance && head_valid;
  assign head_type = head_event[127:125];
  assign read_head = pop && (head_type == ADD);
  assign write_head = pop && (head_type == BOOK_TOP);
  assign read_again = !advance && stage3_valid_q && stage3_add;
  assign access = read_head || write_head || read_again;
  assign access_instrument = advance ? head_event[123:115] : stage3_event_q[123:115];

  assign touch_ce[0] = clear_active || (access && !access_instrument[8]);
  assign touch_ce[1] = clear_active || (access && access_instrument[8]);
  assign touch_we = clear_active || write_head;
  assign touch_addr = clear_active ? clear_address : access_instrument[7:0];
  assign touch_wdata = clear_active ? 64'b0 : {14'b0, head_event[65], head_event[66], head_event[90:67], head_event[114:91]};

endmodule
