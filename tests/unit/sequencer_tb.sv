// ============================================================================
// sequencer_tb.sv
// Sequencer and drain unit testbench
// ============================================================================

module sequencer_tb;
  import mfnr_pkg::*;

  // ---------------------------------------------------------------------------
  // Clock, reset and knobs
  // ---------------------------------------------------------------------------

  logic clock = 1'b0;

  always #1 clock = !clock;

  logic core_reset     = 1'b1;
  logic fab_reset_core = 1'b0;

  int input_percent  = 100;
  int ingest_percent = 100;
  int output_percent = 100;
  int lane_delay     = 40;
  int done_delay     = 200;
  bit output_hold    = 1'b0;
  bit check_bubbles  = 1'b0;

  int cycle  = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic         read_valid = 1'b0;
  logic [64:0]  read_data  = '0;
  logic         read_pop;
  logic         tile_beat_valid;
  logic         tile_beat_ready = 1'b0;
  logic [63:0]  tile_beat_data;
  logic         tile_beat_first;
  logic [11:0]  tile_beat_black;
  logic [71:0]  tile_beat_info;
  logic         tile_beat_drop;
  logic         count_request    = 1'b0;
  logic         count_region     = 1'b0;
  logic [3:0]   count_slot       = '0;
  logic         count_drop       = 1'b0;
  logic [6:0]   count_value;
  logic         tile_done        = 1'b0;
  logic         tile_done_region = 1'b0;
  logic [3:0]   tile_done_slot   = '0;
  logic         tile_done_last   = 1'b0;
  logic         tile_done_drop   = 1'b0;
  logic         drain_command_valid;
  logic         drain_command_region;
  logic [1:0]   drain_command_macro;
  logic [27:0]  drain_command_counts;
  logic         drain_command_done;
  logic         phase;
  logic         datapath_clock_enable;
  logic [7:0]   macro_clock_enable;
  logic         drain_read;
  logic         drain_region;
  logic [1:0]   drain_macro;
  logic [7:0]   drain_address;
  logic [127:0] drain_read_data = '0;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [15:0]  m_axis_tuser;
  logic         m_axis_tready = 1'b0;

  mfnr_sequencer sequencer (
    .clock                 (clock),
    .core_reset            (core_reset),
    .fab_reset_core        (fab_reset_core),
    .read_valid            (read_valid),
    .read_data             (read_data),
    .read_pop              (read_pop),
    .tile_beat_valid       (tile_beat_valid),
    .tile_beat_ready       (tile_beat_ready),
    .tile_beat_data        (tile_beat_data),
    .tile_beat_first       (tile_beat_first),
    .tile_beat_black       (tile_beat_black),
    .tile_beat_info        (tile_beat_info),
    .tile_beat_drop        (tile_beat_drop),
    .count_request         (count_request),
    .count_region          (count_region),
    .count_slot            (count_slot),
    .count_drop            (count_drop),
    .count_value           (count_value),
    .tile_done             (tile_done),
    .tile_done_region      (tile_done_region),
    .tile_done_slot        (tile_done_slot),
    .tile_done_last        (tile_done_last),
    .tile_done_drop        (tile_done_drop),
    .drain_command_valid   (drain_command_valid),
    .drain_command_region  (drain_command_region),
    .drain_command_macro   (drain_command_macro),
    .drain_command_counts  (drain_command_counts),
    .drain_command_done    (drain_command_done),
    .phase                 (phase),
    .datapath_clock_enable (datapath_clock_enable),
    .macro_clock_enable    (macro_clock_enable)
  );

  mfnr_drain drain (
    .clock                (clock),
    .core_reset           (core_reset),
    .phase                (phase),
    .drain_command_valid  (drain_command_valid),
    .drain_command_region (drain_command_region),
    .drain_command_macro  (drain_command_macro),
    .drain_command_counts (drain_command_counts),
    .drain_command_done   (drain_command_done),
    .drain_read           (drain_read),
    .drain_region         (drain_region),
    .drain_macro          (drain_macro),
    .drain_address        (drain_address),
    .drain_read_data      (drain_read_data),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tuser         (m_axis_tuser),
    .m_axis_tready        (m_axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  typedef struct {
    int     burst;
    int     slot;
    int     frame;
    bit     last_frame;
    int     black;
    int     noise_a;
    longint noise_b;
    bit     drop;
    int     valid_beats;
    int     id;
  } tile_expect_t;

  localparam int MAX_BURSTS = 512;

  tile_expect_t expected_tiles [$];
  logic [80:0]  expected_output [$];

  int     model_black [4];
  int     model_noise_a;
  longint model_noise_b;
  int     model_frames;
  bit     model_merging;
  bit     model_parity;
  int     model_region_frames;
  int     model_last [16];
  bit     model_last_valid [16];
  int     model_burst;
  int     burst_count [MAX_BURSTS][16];
  longint burst_sum [MAX_BURSTS][16];
  int     next_id;

  function automatic void model_reset();
    for (int p = 0; p < 4; p++) begin
      model_black[p] = 0;
    end
    model_noise_a       = 0;
    model_noise_b       = 0;
    model_frames        = 64;
    model_merging       = 1'b0;
    model_parity        = 1'b0;
    model_region_frames = 64;
    model_burst         = -1;
    for (int s = 0; s < 16; s++) begin
      model_last_valid[s] = 1'b0;
      model_last[s]       = 0;
    end
    expected_tiles.delete();
    expected_output.delete();
  endfunction

  function automatic void model_tile(int slot, int plane, int frame, bit parity,
                                     bit drop, int valid_beats, int id);
    tile_expect_t tile;

    if (!model_merging || model_parity != parity) begin
      model_burst++;
      model_merging       = 1'b1;
      model_parity        = parity;
      model_region_frames = model_frames;
      for (int s = 0; s < 16; s++) begin
        model_last_valid[s]           = 1'b0;
        burst_count[model_burst][s] = 0;
        burst_sum[model_burst][s]   = 0;
      end
    end

    if (frame >= model_region_frames || (model_last_valid[slot] && frame <= model_last[slot])) begin
      return;
    end

    model_last[slot]       = frame;
    model_last_valid[slot] = 1'b1;

    tile.burst       = model_burst;
    tile.slot        = slot;
    tile.frame       = frame;
    tile.last_frame  = frame == model_region_frames - 1;
    tile.black       = model_black[plane];
    tile.noise_a     = model_noise_a;
    tile.noise_b     = model_noise_b;
    tile.drop        = drop;
    tile.valid_beats = valid_beats;
    tile.id          = id;
    expected_tiles.push_back(tile);

    if (!drop) begin
      burst_count[model_burst][slot]++;
      burst_sum[model_burst][slot] += longint'(id);
    end
  endfunction

  function automatic logic [31:0] bin_real(longint id_sum, int count, int bin);
    return 32'(id_sum * 256 + longint'(count) * longint'(bin));
  endfunction

  function automatic logic [31:0] bin_imaginary(longint id_sum, int count, int bin);
    return 32'(id_sum * 3 + longint'(count) * longint'(bin) * 4096);
  endfunction

  function automatic void build_expected_output();
    expected_output.delete();
    for (int b = 0; b <= model_burst; b++) begin
      for (int s = 0; s < 16; s++) begin
        if (burst_count[b][s] != 0) begin
          for (int bin = 0; bin < 128; bin++) begin
            expected_output.push_back({bin == 127,
                                       5'd0, 7'(burst_count[b][s]), 4'(s),
                                       bin_imaginary(burst_sum[b][s], burst_count[b][s], bin),
                                       bin_real(burst_sum[b][s], burst_count[b][s], bin)});
          end
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Packet builders
  // ---------------------------------------------------------------------------

  logic [64:0] input_queue [$];

  function automatic logic [63:0] tile_data(int id, int beat);
    return {16'(id), 16'(beat), 16'(id ^ 16'h5a5a), 16'(beat * 3 + 1)};
  endfunction

  // Payload beats that would change the configuration if they were decoded
  function automatic logic [63:0] decoy_beat(int index);
    case (index % 3)
      0:       return {TAG_BLACK, 8'd0, 12'hfff, 12'hfff, 12'hfff, 12'hfff};
      1:       return {TAG_NOISE, 8'd0, 32'hdead_beef, 16'hffff};
      default: return {TAG_BURST, 49'd0, 7'd1};
    endcase
  endfunction

  function automatic void send_config(logic [7:0] tag, logic [55:0] fields, int payload);
    input_queue.push_back({payload == 0, tag, fields});
    for (int i = 0; i < payload; i++) begin
      input_queue.push_back({i == payload - 1, decoy_beat(i)});
    end

    if (payload != 0) begin
      return;
    end
    case (tag)
      TAG_BLACK: begin
        model_black[0] = int'(fields[11:0]);
        model_black[1] = int'(fields[23:12]);
        model_black[2] = int'(fields[35:24]);
        model_black[3] = int'(fields[47:36]);
      end
      TAG_NOISE: begin
        model_noise_a = int'(fields[15:0]);
        model_noise_b = longint'(fields[47:16]);
      end
      TAG_BURST: begin
        if (fields[6:0] >= 1 && fields[6:0] <= 64) begin
          model_frames = int'(fields[6:0]);
        end
      end
      TAG_END: begin
        model_merging = 1'b0;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void send_black(int b0, int b1, int b2, int b3);
    send_config(TAG_BLACK, {8'd0, 12'(b3), 12'(b2), 12'(b1), 12'(b0)}, 0);
  endfunction

  function automatic void send_noise(int a, longint b);
    send_config(TAG_NOISE, {8'd0, 32'(b), 16'(a)}, 0);
  endfunction

  function automatic void send_burst(int frames);
    send_config(TAG_BURST, 56'(frames), 0);
  endfunction

  function automatic void send_end();
    send_config(TAG_END, 56'd0, 0);
  endfunction

  // A cut tile ends without tlast, as when the source is reset in mid-packet.
  function automatic void send_tile(int slot, int plane, int frame, bit parity,
                                    int payload = 64, bit cut = 1'b0);
    int id;

    id = next_id;
    next_id++;
    input_queue.push_back({payload == 0 && !cut, TAG_TILE, 39'd0, parity, 2'd0,
                           6'(frame), 2'd0, 2'(plane), 4'(slot)});
    for (int i = 0; i < payload; i++) begin
      input_queue.push_back({i == payload - 1 && !cut, tile_data(id, i)});
    end

    model_tile(slot, plane, frame, parity, payload != 64 || cut, payload < 64 ? payload : 64, id);
  endfunction

  function automatic void send_raw(logic [7:0] tag, int payload);
    input_queue.push_back({payload == 0, tag, 56'h12_3456_789a_bcde});
    for (int i = 0; i < payload; i++) begin
      input_queue.push_back({i == payload - 1, decoy_beat(i)});
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Input FIFO stand-in
  // ---------------------------------------------------------------------------

  int pop_count = 0;

  always @(posedge clock) begin
    if (read_pop) begin
      if (!read_valid) begin
        fail("read_pop without read_valid");
      end else begin
        void'(input_queue.pop_front());
        pop_count++;
      end
    end

    if (core_reset || fab_reset_core) begin
      read_valid <= 1'b0;
    end else if (input_queue.size() != 0 && $urandom_range(99) < input_percent) begin
      read_valid <= 1'b1;
      read_data  <= input_queue[0];
    end else begin
      read_valid <= 1'b0;
      read_data  <= {$urandom, $urandom, $urandom};
    end
  end

  // ---------------------------------------------------------------------------
  // Ingest stand-in
  // ---------------------------------------------------------------------------

  typedef struct {
    int region;
    int slot;
    bit drop;
    bit last_frame;
    int id;
    int ready_at;
  } lane_tile_t;

  lane_tile_t   lane_queue [$];
  tile_expect_t ingest_tile;
  int           ingest_beat = 0;
  int           ingest_region;
  int           ingest_id;
  int           burst_region [MAX_BURSTS];
  int           tiles_ingested = 0;

  function automatic void check_beat();
    lane_tile_t lane_tile;
    int         slot;
    int         frame;
    int         region;

    if (ingest_beat == 0) begin
      if (!tile_beat_first) begin
        fail("first beat of a tile without tile_beat_first");
      end
      if (expected_tiles.size() == 0) begin
        fail("tile offered to ingest that the model discards");
        ingest_tile.valid_beats = 0;
        ingest_tile.drop        = tile_beat_drop;
        ingest_tile.last_frame  = tile_beat_info[12];
        ingest_tile.burst       = -1;
      end else begin
        ingest_tile = expected_tiles.pop_front();
      end

      region = int'(tile_beat_info[23]);
      slot   = int'(tile_beat_info[22:19]);
      frame  = int'(tile_beat_info[18:13]);
      ingest_region = region;
      ingest_id     = int'(tile_beat_data[63:48]);

      if (ingest_tile.burst >= 0) begin
        if (slot != ingest_tile.slot || frame != ingest_tile.frame) begin
          fail($sformatf("tile slot %0d frame %0d, expected slot %0d frame %0d",
                         slot, frame, ingest_tile.slot, ingest_tile.frame));
        end
        if (tile_beat_info[12] != ingest_tile.last_frame) begin
          fail($sformatf("last_frame %0d for slot %0d frame %0d", tile_beat_info[12], slot, frame));
        end
        if (int'(tile_beat_black) != ingest_tile.black) begin
          fail($sformatf("black %0d, expected %0d", tile_beat_black, ingest_tile.black));
        end
        if (int'(tile_beat_info[39:24]) != ingest_tile.noise_a
            || longint'(tile_beat_info[71:40]) != ingest_tile.noise_b) begin
          fail("noise coefficients differ from the model");
        end
        if (burst_region[ingest_tile.burst] < 0) begin
          burst_region[ingest_tile.burst] = region;
        end else if (burst_region[ingest_tile.burst] != region) begin
          fail($sformatf("burst %0d moved from region %0d to %0d",
                         ingest_tile.burst, burst_region[ingest_tile.burst], region));
        end
      end
      if (tile_beat_info[11:0] != 12'd0) begin
        fail("spare bits of the tile record set");
      end
    end else if (tile_beat_first) begin
      fail($sformatf("tile_beat_first on beat %0d", ingest_beat));
    end

    if (ingest_beat < ingest_tile.valid_beats) begin
      if (tile_beat_data != tile_data(ingest_tile.id, ingest_beat)) begin
        fail($sformatf("tile %0d beat %0d data %h", ingest_tile.id, ingest_beat, tile_beat_data));
      end
    end else if (tile_beat_data != 64'd0) begin
      fail($sformatf("fill beat %0d of tile %0d not zero", ingest_beat, ingest_tile.id));
    end

    if (ingest_beat == 63) begin
      if (tile_beat_drop != ingest_tile.drop) begin
        fail($sformatf("tile %0d drop %0d, expected %0d", ingest_tile.id, tile_beat_drop, ingest_tile.drop));
      end
    end else if (tile_beat_drop) begin
      fail($sformatf("tile_beat_drop on beat %0d", ingest_beat));
    end

    ingest_beat++;
    if (ingest_beat == 64) begin
      lane_tile.region     = ingest_region;
      lane_tile.slot       = ingest_tile.slot;
      lane_tile.drop       = tile_beat_drop;
      lane_tile.last_frame = ingest_tile.last_frame;
      lane_tile.id         = ingest_id;
      lane_tile.ready_at   = cycle + lane_delay;
      lane_queue.push_back(lane_tile);
      ingest_beat = 0;
      tiles_ingested++;
    end
  endfunction

  // Row mode collects beats in an 8-beat buffer and starts a row of four
  // every 8 cycles on an even cycle, which is ingest at full rate.
  bit ingest_rows  = 1'b0;
  int row_buffer   = 0;
  int row_free_at  = 0;
  int rows_started = 0;
  int first_row_at = -1;
  int last_row_at  = 0;

  always @(posedge clock) begin
    if (core_reset) begin
      tile_beat_ready <= 1'b0;
      row_buffer  = 0;
      row_free_at = 0;
    end else begin
      if (tile_beat_valid && tile_beat_ready) begin
        check_beat();
        row_buffer++;
      end
      if (ingest_rows) begin
        if (phase && row_free_at <= cycle + 1 && row_buffer >= 4) begin
          row_buffer  = row_buffer - 4;
          row_free_at = cycle + 9;
          rows_started++;
          if (first_row_at < 0) begin
            first_row_at = cycle + 1;
          end
          last_row_at = cycle + 1;
        end
        tile_beat_ready <= row_buffer < 8;
      end else begin
        row_buffer = 0;
        tile_beat_ready <= $urandom_range(99) < ingest_percent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane stand-in and sum store
  // ---------------------------------------------------------------------------

  typedef struct {
    lane_tile_t tile;
    int         frames;
    int         done_at;
  } done_tile_t;

  logic [127:0] sum_memory [8][256];
  done_tile_t   done_queue [$];
  lane_tile_t   count_tile;
  int           count_wait   = 0;
  int           lane_free_at = 0;

  function automatic logic [63:0] bin_value(int id, int bin);
    return {bin_imaginary(longint'(id), 1, bin), bin_real(longint'(id), 1, bin)};
  endfunction

  function automatic void write_tile(done_tile_t done);
    int          macro;
    logic [63:0] value;
    logic [63:0] words [2];

    macro = 4 * done.tile.region + done.tile.slot / 4;
    if (!macro_clock_enable[macro]) begin
      fail($sformatf("lane writes macro %0d with its clock gate closed", macro));
    end
    for (int m = 0; m < 64; m++) begin
      for (int half = 0; half < 2; half++) begin
        value = bin_value(done.tile.id, 2 * m + half);
        words[half] = sum_memory[macro][64 * (done.tile.slot % 4) + m][64 * half +: 64];
        if (done.frames == 0) begin
          words[half] = value;
        end else begin
          words[half][31:0]  = words[half][31:0] + value[31:0];
          words[half][63:32] = words[half][63:32] + value[63:32];
        end
      end
      sum_memory[macro][64 * (done.tile.slot % 4) + m] = {words[1], words[0]};
    end
  endfunction

  always @(posedge clock) begin
    done_tile_t done;

    count_request <= 1'b0;
    tile_done     <= 1'b0;

    if (core_reset) begin
      lane_queue.delete();
      done_queue.delete();
      count_wait   = 0;
      lane_free_at = 0;
    end else begin
      if (count_wait != 0) begin
        count_wait--;
        if (count_wait == 0) begin
          done.tile    = count_tile;
          done.frames  = int'(count_value);
          done.done_at = cycle + done_delay;
          done_queue.push_back(done);
        end
      end

      if (count_wait == 0 && lane_queue.size() != 0
          && lane_queue[0].ready_at <= cycle && lane_free_at <= cycle) begin
        count_tile     = lane_queue.pop_front();
        count_request <= 1'b1;
        count_region  <= count_tile.region[0];
        count_slot    <= 4'(count_tile.slot);
        count_drop    <= count_tile.drop;
        count_wait     = 2;
        lane_free_at   = cycle + 128;
      end

      if (done_queue.size() != 0 && done_queue[0].done_at <= cycle) begin
        done = done_queue.pop_front();
        if (!done.tile.drop) begin
          write_tile(done);
        end
        tile_done        <= 1'b1;
        tile_done_region <= done.tile.region[0];
        tile_done_slot   <= 4'(done.tile.slot);
        tile_done_last   <= done.tile.last_frame;
        tile_done_drop   <= done.tile.drop;
      end
    end
  end

  logic [127:0] read_stage;
  logic         read_stage_valid = 1'b0;

  always @(posedge clock) begin
    int macro;

    if (read_stage_valid) begin
      drain_read_data <= read_stage;
    end else begin
      drain_read_data <= {$urandom, $urandom, $urandom, $urandom};
    end

    read_stage_valid <= 1'b0;
    if (drain_read) begin
      macro = 4 * drain_region + drain_macro;
      if (!phase) begin
        fail("drain read on an even cycle");
      end
      if (!macro_clock_enable[macro] && !core_reset) begin
        fail($sformatf("drain reads macro %0d with its clock gate closed", macro));
      end
      read_stage       <= sum_memory[macro][drain_address];
      read_stage_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------

  logic [80:0] received_output [$];
  logic [80:0] stalled_beat;
  bit          stalled = 1'b0;
  int          output_position = 0;

  // Scripted stalls, one per tile: m_axis_tready low for a number of cycles
  // from the cycle that offers a given bin. At bin 0, ready is held low until
  // the first bin is offered.
  typedef struct {
    int bin;
    int length;
  } stall_t;

  stall_t stall_plan [$];
  stall_t stall;
  bit     stall_test  = 1'b0;
  bit     stall_armed = 1'b0;
  int     stall_left  = 0;
  int     stall_held  = 0;

  always @(posedge clock) begin
    if (core_reset) begin
      m_axis_tready <= 1'b0;
      stalled = 1'b0;
      output_position = 0;
    end else begin
      if (stalled && (!m_axis_tvalid || {m_axis_tlast, m_axis_tuser, m_axis_tdata} != stalled_beat)) begin
        fail("m_axis beat changed while stalled");
      end
      stalled      = m_axis_tvalid && !m_axis_tready;
      stalled_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      if (check_bubbles && m_axis_tready && !m_axis_tvalid && output_position != 0) begin
        fail($sformatf("output bubble at bin %0d with m_axis_tready high", output_position));
      end
      if (m_axis_tvalid && m_axis_tready) begin
        received_output.push_back({m_axis_tlast, m_axis_tuser, m_axis_tdata});
        output_position = (output_position + 1) % 128;
      end

      if (stall_test) begin
        run_stall();
      end else begin
        m_axis_tready <= !output_hold && $urandom_range(99) < output_percent;
      end
    end
  end

  // Called once a cycle with the values of the cycle that just ended
  function automatic void run_stall();
    if (stall_left != 0) begin
      stall_held += int'(m_axis_tvalid);
      stall_left--;
      if (stall_left == 0 && stall_held != stall.length) begin
        fail($sformatf("stall of %0d cycles at bin %0d held a bin in %0d of them",
                       stall.length, stall.bin, stall_held));
      end
    end else if (stall_armed && stall.bin == 0 && m_axis_tvalid && output_position == 0) begin
      stall_armed = 1'b0;
      stall_held  = 1;
      stall_left  = stall.length - 1;
    end else if (stall_armed && stall.bin != 0 && m_axis_tvalid && m_axis_tready
                 && output_position == stall.bin) begin
      stall_armed = 1'b0;
      stall_held  = 0;
      stall_left  = stall.length;
    end

    if (!stall_armed && stall_left == 0 && output_position == 0 && stall_plan.size() != 0) begin
      stall       = stall_plan.pop_front();
      stall_armed = 1'b1;
    end

    m_axis_tready <= stall_left == 0 && !(stall_armed && stall.bin == 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Phase and clock enable checks
  // ---------------------------------------------------------------------------

  logic previous_reset    = 1'b1;
  logic previous_phase    = 1'b0;
  logic previous_enable   = 1'b0;
  logic [7:0] previous_macro_enable = '0;

  always @(posedge clock) begin
    if (core_reset) begin
      if (!datapath_clock_enable) begin
        fail("datapath clock gate closed during core reset");
      end
      if (macro_clock_enable != 8'd0) begin
        fail("macro clock gate open during core reset");
      end
    end else begin
      if (previous_reset && phase) begin
        fail("phase is not 0 in the first cycle after core reset");
      end
      if (!previous_reset && phase == previous_phase) begin
        fail("phase did not toggle");
      end
      if (tile_beat_valid && !(previous_enable && datapath_clock_enable)) begin
        fail("tile beat offered without the datapath clock gate open a cycle ahead");
      end
      if ((count_wait != 0 || done_queue.size() != 0 || lane_queue.size() != 0 || drain_read || read_stage_valid)
          && !(previous_enable && datapath_clock_enable)) begin
        fail("datapath clock gate closed with a tile in flight or a drain running");
      end
      if (drain_read && !previous_macro_enable[4 * drain_region + drain_macro]) begin
        fail("drain read before the macro clock gate opened");
      end
    end
    previous_reset        <= core_reset;
    previous_phase        <= phase;
    previous_enable       <= datapath_clock_enable;
    previous_macro_enable <= macro_clock_enable;
  end

  // ---------------------------------------------------------------------------
  // Scenario control
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic reset_block(int length = 44);
    @(negedge clock);
    core_reset     = 1'b1;
    fab_reset_core = 1'b0;
    input_queue.delete();
    wait_cycles(length);
    model_reset();
    received_output.delete();
    ingest_beat = 0;
    for (int b = 0; b < MAX_BURSTS; b++) begin
      burst_region[b] = -1;
    end
    @(negedge clock);
    core_reset = 1'b0;
    @(posedge clock);
  endtask

  // Waits until every sent beat is decoded, so that a reset cuts a known packet
  task automatic wait_input_drained();
    int limit;

    limit = 0;
    while ((input_queue.size() != 0 || read_valid
            || sequencer.decoder.input_valid || sequencer.decoder.header_busy) && limit < 100000) begin
      @(posedge clock);
      limit++;
    end
    if (limit >= 100000) begin
      fail("input never drained");
    end
  endtask

  task automatic fab_reset(int length);
    wait_input_drained();
    wait_cycles($urandom_range(4));
    @(negedge clock);
    fab_reset_core = 1'b1;
    input_queue.delete();
    wait_cycles(length);
    @(negedge clock);
    fab_reset_core = 1'b0;
    model_merging = 1'b0;
    @(posedge clock);
  endtask

  task automatic wait_received(int count, int timeout);
    int limit;

    limit = 0;
    while (received_output.size() < count && limit < timeout) begin
      @(posedge clock);
      limit++;
    end
    if (received_output.size() < count) begin
      fail($sformatf("received %0d output beats, expected at least %0d", received_output.size(), count));
    end
  endtask

  task automatic finish_scenario(string name, int timeout = 400000);
    int limit;
    int mismatches;

    build_expected_output();
    limit = 0;
    while ((received_output.size() < expected_output.size() || input_queue.size() != 0
            || expected_tiles.size() != 0 || datapath_clock_enable) && limit < timeout) begin
      @(posedge clock);
      limit++;
    end
    wait_cycles(200);

    if (limit >= timeout) begin
      fail($sformatf("timeout: %0d of %0d output beats, %0d tiles still expected",
                     received_output.size(), expected_output.size(), expected_tiles.size()));
    end
    if (received_output.size() != expected_output.size()) begin
      fail($sformatf("received %0d output beats, expected %0d",
                     received_output.size(), expected_output.size()));
    end

    mismatches = 0;
    for (int i = 0; i < received_output.size() && i < expected_output.size(); i++) begin
      if (received_output[i] != expected_output[i]) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("output beat %0d: %h, expected %h", i, received_output[i], expected_output[i]));
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d output beats differ", mismatches));
    end

    if (datapath_clock_enable || macro_clock_enable != 8'd0) begin
      fail("clock gates still open once idle");
    end

    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d tiles, %0d output beats, cycle %0d)",
               name, tiles_ingested, received_output.size(), cycle);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors         = 0;
    tiles_ingested = 0;
    check_bubbles  = 1'b0;
    output_hold    = 1'b0;
  endtask

  task automatic set_rates(int input_rate, int ingest_rate, int output_rate);
    input_percent  = input_rate;
    ingest_percent = ingest_rate;
    output_percent = output_rate;
  endtask

  // ---------------------------------------------------------------------------
  // Scenarios
  // ---------------------------------------------------------------------------

  task automatic scenario_basic();
    reset_block();
    set_rates(80, 70, 60);
    send_black(16, 32, 48, 64);
    send_noise(5, 64'h1234_5678);
    send_burst(4);
    for (int f = 0; f < 4; f++) begin
      for (int s = 0; s < 16; s++) begin
        send_tile(s, s % 4, f, 1'b0);
      end
    end
    send_end();
    finish_scenario("basic burst");
  endtask

  task automatic scenario_header_rules();
    reset_block();
    set_rates(90, 80, 80);
    send_burst(3);
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < 6; s++) begin
        send_tile(s, 0, f, 1'b0);
      end
    end

    // New N waits for the next region
    send_burst(2);
    for (int s = 0; s < 3; s++) begin
      send_tile(s, 1, 2, 1'b0);
    end
    send_tile(3, 0, 3, 1'b0);
    send_tile(4, 0, 1, 1'b0);
    send_tile(5, 0, 0, 1'b0);

    // Parity switch opens a region with N = 2
    send_tile(0, 2, 0, 1'b1);
    send_tile(0, 2, 1, 1'b1);
    send_tile(0, 2, 2, 1'b1);
    send_tile(7, 3, 1, 1'b1);
    send_tile(7, 3, 1, 1'b1);
    send_tile(1, 0, 5, 1'b1, 10);
    send_tile(1, 0, 5, 1'b1, 70);
    send_tile(8, 0, 0, 1'b1);

    send_tile(0, 0, 0, 1'b0);
    send_tile(0, 0, 1, 1'b0);
    send_end();
    finish_scenario("header rules");
  endtask

  task automatic scenario_malformed();
    reset_block();
    set_rates(70, 60, 70);
    send_black(100, 200, 300, 400);
    send_noise(7, 64'h0abc_def0);
    send_burst(3);

    send_raw(8'h00, 0);
    send_raw(8'h06, 0);
    send_raw(8'hff, 0);
    send_raw(8'h00, 3);
    send_raw(8'h80, 1);
    send_config(TAG_BLACK, 56'hff_ffff_ffff_ffff, 2);
    send_config(TAG_NOISE, 56'hff_ffff_ffff_ffff, 1);
    send_config(TAG_BURST, 56'd1, 3);
    send_burst(0);
    send_burst(65);
    send_burst(127);

    for (int s = 0; s < 4; s++) begin
      send_tile(s, s, 0, 1'b0);
    end
    send_config(TAG_END, 56'd0, 2);
    send_tile(0, 0, 0, 1'b0);
    send_tile(4, 0, 2, 1'b0);

    // Short, empty and long payloads of accepted tiles
    send_tile(5, 1, 0, 1'b0, 10);
    send_tile(6, 2, 0, 1'b0, 0);
    send_tile(7, 3, 0, 1'b0, 70);
    send_tile(8, 0, 0, 1'b0, 65);
    send_tile(9, 1, 0, 1'b0, 63);
    send_tile(5, 1, 1, 1'b0);
    send_tile(6, 2, 2, 1'b0);

    // Discarded tiles with short and long payloads
    send_tile(0, 0, 0, 1'b0, 5);
    send_tile(0, 0, 0, 1'b0, 100);
    send_tile(0, 0, 3, 1'b0, 0);
    for (int s = 0; s < 16; s++) begin
      send_tile(s, s % 4, 2, 1'b0);
    end
    send_end();
    finish_scenario("malformed packets");
  endtask

  task automatic scenario_end_of_burst();
    reset_block();
    set_rates(100, 90, 90);
    send_end();
    send_burst(8);
    send_tile(0, 0, 0, 1'b0);
    send_tile(1, 0, 0, 1'b0);
    send_end();
    send_tile(0, 0, 0, 1'b0);
    send_tile(1, 0, 3, 1'b0);
    send_end();
    send_end();
    send_tile(2, 0, 1, 1'b1);
    send_tile(2, 0, 0, 1'b1);
    send_end();
    send_tile(3, 0, 0, 1'b1);
    send_end();
    finish_scenario("end of burst");
  endtask

  task automatic scenario_no_free_region();
    int queued;
    int waiting;
    int pops;

    reset_block();
    set_rates(100, 100, 100);
    output_hold = 1'b1;
    send_burst(1);
    for (int s = 0; s < 16; s++) begin
      send_tile(s, 0, 0, 1'b0);
    end
    for (int s = 0; s < 16; s++) begin
      send_tile(s, 0, 0, 1'b1);
    end
    queued = input_queue.size();
    for (int s = 0; s < 4; s++) begin
      send_tile(s, 0, 0, 1'b0);
    end
    send_end();
    waiting = input_queue.size() - queued;

    wait_cycles(8000);
    pops = pop_count;
    wait_cycles(1000);
    if (pop_count != pops) begin
      fail("decoder popped while waiting for a free region");
    end
    if (tiles_ingested != 32) begin
      fail($sformatf("%0d tiles reached ingest before a region was free, expected 32", tiles_ingested));
    end
    if (input_queue.size() + 2 < waiting) begin
      fail($sformatf("only %0d of %0d beats of the waiting burst remain queued",
                     input_queue.size(), waiting));
    end

    output_hold = 1'b0;
    set_rates(100, 100, 70);
    finish_scenario("no free region");
  endtask

  task automatic scenario_fab_reset();
    reset_block();
    set_rates(90, 20, 80);
    send_black(10, 20, 30, 40);
    send_burst(4);
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < 4; s++) begin
        send_tile(s, s, f, 1'b0);
      end
    end

    // Accepted tile cut after 20 data beats
    send_tile(4, 0, 0, 1'b0, 20, 1'b1);
    fab_reset(6);
    send_tile(0, 1, 0, 1'b0);
    send_tile(4, 1, 0, 1'b0);
    send_tile(4, 1, 3, 1'b0);

    // Reset while idle, while skipping a discarded tile and a configuration
    fab_reset(3);
    send_tile(0, 2, 1, 1'b0);
    send_tile(0, 2, 1, 1'b0, 30, 1'b1);
    fab_reset(2);
    send_config(TAG_BLACK, 56'h0f_ffff_ffff_ffff, 5);
    void'(input_queue.pop_back());
    fab_reset(4);
    send_tile(0, 3, 1, 1'b0);

    // Reset cutting a header-only tile and a tile at its 63rd beat
    send_tile(5, 0, 0, 1'b0, 0, 1'b1);
    fab_reset(1);
    send_tile(6, 0, 0, 1'b0, 63, 1'b1);
    fab_reset(8);
    send_tile(6, 0, 1, 1'b0);
    send_end();
    finish_scenario("fab reset");
  endtask

  task automatic scenario_macro_drain();
    reset_block();
    set_rates(100, 100, 100);
    send_burst(1);
    for (int s = 0; s < 4; s++) begin
      send_tile(s, 0, 0, 1'b0);
    end
    wait_received(4 * 128, 20000);
    for (int s = 4; s < 8; s++) begin
      send_tile(s, 0, 0, 1'b0);
    end
    wait_received(8 * 128, 20000);
    send_tile(8, 0, 0, 1'b0);
    send_tile(13, 0, 0, 1'b0);
    send_end();
    finish_scenario("macro drains while merging");
  endtask

  // One-frame bursts with a noise packet ahead of every tile. Ingest must see
  // a row every 8 cycles, and the drain one bin per cycle within a tile.
  task automatic scenario_throughput(int input_rate);
    real tile_cycles;

    reset_block();
    set_rates(input_rate, 100, 100);
    check_bubbles = 1'b1;
    ingest_rows   = 1'b1;
    rows_started  = 0;
    first_row_at  = -1;
    send_burst(1);
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 16; s++) begin
        send_noise(s, longint'(b));
        send_tile(s, s % 4, 0, 1'(b));
      end
    end
    send_end();
    wait_input_drained();
    for (int i = 0; i < 1000 && rows_started < 8 * 16 * 16; i++) begin
      @(posedge clock);
    end

    tile_cycles = real'(last_row_at - first_row_at + 8) * 16.0 / real'(rows_started);
    $display("FIGURE ingest_tile_cycles %0.2f at %0d%% input availability", tile_cycles, input_rate);
    if (rows_started != 8 * 16 * 16 || tile_cycles > 128.5) begin
      fail($sformatf("%0d rows at %0.2f cycles per tile", rows_started, tile_cycles));
    end
    finish_scenario($sformatf("full rate, %0d%% input availability", input_rate));
    ingest_rows = 1'b0;
  endtask

  // One-frame bursts of one tile each, one scripted stall per tile. Once
  // ready is high again, a bin must leave in every cycle until bin 127.
  task automatic scenario_stalls(string name);
    reset_block();
    set_rates(100, 100, 100);
    check_bubbles = 1'b1;
    stall_test    = 1'b1;
    stall_armed   = 1'b0;
    stall_left    = 0;
    send_burst(1);
    for (int t = 0; t < stall_plan.size(); t++) begin
      send_tile(t % 16, t % 4, 0, 1'(t));
      send_end();
    end
    finish_scenario(name);
    if (stall_plan.size() != 0 || stall_armed || stall_left != 0) begin
      failed++;
      $display("FAIL %s (%0d stalls not applied)", name, stall_plan.size() + int'(stall_armed));
    end
    stall_plan.delete();
    stall_test = 1'b0;
  endtask

  task automatic scenario_one_cycle_stalls();
    for (int bin = 0; bin < 128; bin++) begin
      stall_plan.push_back('{bin: bin, length: 1});
    end
    scenario_stalls("one-cycle stall at each bin");
  endtask

  task automatic scenario_long_stalls();
    int lengths [12] = '{2, 3, 4, 5, 6, 7, 8, 9, 16, 41, 128, 400};

    foreach (lengths[l]) begin
      for (int bin = 0; bin < 8; bin++) begin
        stall_plan.push_back('{bin: bin + 60 * (l % 2), length: lengths[l]});
      end
    end
    scenario_stalls("stalls of 2 to 400 cycles at each phase");
  endtask

  // Random ready at 90% across whole bursts
  task automatic scenario_random_stalls();
    reset_block();
    set_rates(100, 100, 90);
    check_bubbles = 1'b1;
    send_burst(1);
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 16; s++) begin
        send_tile(s, s % 4, 0, 1'(b));
      end
    end
    send_end();
    finish_scenario("random stalls, 90% ready");
  endtask

  task automatic scenario_core_reset();
    reset_block();
    set_rates(90, 70, 50);
    send_burst(2);
    for (int f = 0; f < 2; f++) begin
      for (int s = 0; s < 16; s++) begin
        send_tile(s, 0, f, 1'b0);
      end
    end
    send_end();
    wait_cycles(1500 + $urandom_range(2000));

    // Core reset in mid-traffic, then a clean burst
    reset_block(44);
    send_black(1, 2, 3, 4);
    send_burst(1);
    for (int s = 0; s < 16; s++) begin
      send_tile(s, s % 4, 0, 1'b1);
    end
    send_end();
    finish_scenario("core reset in mid-traffic");
  endtask

  task automatic scenario_random(int packets);
    bit parity;

    reset_block();
    set_rates(50 + $urandom_range(50), 30 + $urandom_range(70), 20 + $urandom_range(80));
    parity = 1'b0;
    send_burst(1 + $urandom_range(5));
    for (int p = 0; p < packets; p++) begin
      int choice;

      choice = $urandom_range(99);
      if (choice < 70) begin
        int payload;

        if ($urandom_range(19) == 0) begin
          parity = !parity;
        end
        payload = 64;
        if ($urandom_range(24) == 0) begin
          payload = $urandom_range(80);
        end
        send_tile($urandom_range(15), $urandom_range(3), $urandom_range(6), parity, payload);
      end else if (choice < 74) begin
        send_black($urandom_range(4095), $urandom_range(4095), $urandom_range(4095), $urandom_range(4095));
      end else if (choice < 78) begin
        send_noise($urandom_range(65535), longint'($urandom));
      end else if (choice < 83) begin
        send_burst($urandom_range(8));
      end else if (choice < 86) begin
        send_end();
      end else if (choice < 92) begin
        send_raw($urandom_range(1) ? 8'd0 : 8'(6 + $urandom_range(249)), $urandom_range(3));
      end else if (choice < 96) begin
        logic [7:0] config_tags [4] = '{TAG_BLACK, TAG_NOISE, TAG_BURST, TAG_END};

        send_config(config_tags[$urandom_range(3)], {$urandom, $urandom}, $urandom_range(1, 3));
      end else if (choice < 98) begin
        send_tile($urandom_range(15), $urandom_range(3), $urandom_range(6), parity,
                  $urandom_range(70), 1'b1);
        fab_reset(1 + $urandom_range(6));
      end else begin
        wait_cycles($urandom_range(400));
      end
    end
    send_end();
    finish_scenario($sformatf("random traffic, %0d packets", packets));
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    string only;
    int    random_runs;

    for (int b = 0; b < MAX_BURSTS; b++) begin
      burst_region[b] = -1;
    end
    next_id = 1;
    model_reset();
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (!$value$plusargs("random_runs=%d", random_runs)) begin
      random_runs = 4;
    end

    if (only == "" || only == "basic")       scenario_basic();
    if (only == "" || only == "header")      scenario_header_rules();
    if (only == "" || only == "malformed")   scenario_malformed();
    if (only == "" || only == "end")         scenario_end_of_burst();
    if (only == "" || only == "wait")        scenario_no_free_region();
    if (only == "" || only == "fab")         scenario_fab_reset();
    if (only == "" || only == "macro")       scenario_macro_drain();
    if (only == "" || only == "throughput") begin
      scenario_throughput(100);
      scenario_throughput(73);
    end
    if (only == "" || only == "stall") begin
      scenario_one_cycle_stalls();
      scenario_long_stalls();
      scenario_random_stalls();
    end
    if (only == "" || only == "core")        scenario_core_reset();
    if (only == "" || only == "random") begin
      for (int r = 0; r < random_runs; r++) begin
        scenario_random(300);
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "sequencer unit test failed");
    end
    $finish;
  end

endmodule
