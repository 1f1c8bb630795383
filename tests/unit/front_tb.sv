// ============================================================================
// front_tb.sv
// Self-checking testbench of mfnr_front
// ============================================================================

module front_tb;

  import mfnr_pkg::*;

  localparam int BEAT_LIMIT = 1 << 14;
  localparam int TILE_LIMIT = BEAT_LIMIT / 64;
  localparam int RESET_CYCLES = 6;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  string vectors;
  int    tile_count;
  int    reset_beat;
  int    resume_beat;
  int    resume_tile;
  int    full_rate;

  logic [159:0] beats [BEAT_LIMIT];
  logic [87:0]  tiles [TILE_LIMIT];
  logic [47:0]  values [TILE_LIMIT * 128];

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors= directory");
    end
    if (!$value$plusargs("tiles=%d", tile_count)) begin
      $fatal(1, "no +tiles= count");
    end
    if (!$value$plusargs("reset_beat=%d", reset_beat)) begin
      reset_beat = -1;
    end
    if (!$value$plusargs("resume_beat=%d", resume_beat)) begin
      resume_beat = 0;
    end
    if (!$value$plusargs("resume_tile=%d", resume_tile)) begin
      resume_tile = 0;
    end
    if (!$value$plusargs("full_rate=%d", full_rate)) begin
      full_rate = 0;
    end
    $readmemh({vectors, "/beats.hex"}, beats);
    $readmemh({vectors, "/tiles.hex"}, tiles);
    $readmemh({vectors, "/bins.hex"}, values);
  end

  // ---------------------------------------------------------------------------
  // Clock, reset and phase
  // ---------------------------------------------------------------------------

  logic clock = 1'b0;
  logic core_reset = 1'b1;
  logic phase = 1'b0;
  int   cycle = 0;

  always #5 clock = !clock;

  always_ff @(posedge clock) begin
    cycle <= cycle + 1;
    phase <= core_reset ? 1'b0 : !phase;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic                       tile_beat_valid;
  logic                       tile_beat_ready;
  logic [63:0]                tile_beat_data;
  logic                       tile_beat_first;
  logic [PIXEL_BITS-1:0]      tile_beat_black;
  logic [INFO_BITS-1:0]       tile_beat_info;
  logic                       tile_beat_drop;
  logic                       lane_tile_start;
  logic [INFO_BITS-1:0]       lane_tile_info;
  logic [PIXEL_BITS-1:0]      lane_tile_mean;
  logic                       lane_tile_drop;
  logic                       lane_bin_valid;
  logic [6:0]                 lane_bin_index;
  logic signed [BIN_BITS-1:0] lane_bin_re;
  logic signed [BIN_BITS-1:0] lane_bin_im;

  mfnr_front u_front (
    .clock           (clock),
    .core_reset      (core_reset),
    .phase           (phase),
    .scan_en         (1'b0),
    .tile_beat_valid (tile_beat_valid),
    .tile_beat_ready (tile_beat_ready),
    .tile_beat_data  (tile_beat_data),
    .tile_beat_first (tile_beat_first),
    .tile_beat_black (tile_beat_black),
    .tile_beat_info  (tile_beat_info),
    .tile_beat_drop  (tile_beat_drop),
    .lane_tile_start (lane_tile_start),
    .lane_tile_info  (lane_tile_info),
    .lane_tile_mean  (lane_tile_mean),
    .lane_tile_drop  (lane_tile_drop),
    .lane_bin_valid  (lane_bin_valid),
    .lane_bin_index  (lane_bin_index),
    .lane_bin_re     (lane_bin_re),
    .lane_bin_im     (lane_bin_im)
  );

  // ---------------------------------------------------------------------------
  // Beat source
  // ---------------------------------------------------------------------------

  int   beat_count;
  int   beat_pointer = 0;
  int   gap_count = 0;
  int   reset_count = 4;
  logic reset_done = 1'b0;
  logic [159:0] beat;

  assign beat_count      = tile_count * 64;
  assign beat            = beats[beat_pointer];
  assign tile_beat_valid = !core_reset && beat_pointer < beat_count && gap_count == 0;
  assign tile_beat_data  = beat[63:0];
  assign tile_beat_info  = beat[135:64];
  assign tile_beat_black = beat[147:136];
  assign tile_beat_drop  = beat[148];
  assign tile_beat_first = beat[149];

  // Reset at the start, and once more in mid-traffic when reset_beat is set
  always_ff @(posedge clock) begin
    if (reset_count > 0) begin
      reset_count <= reset_count - 1;
      if (reset_count == 1) begin
        core_reset <= 1'b0;
        gap_count  <= 32'(beat[159:152]);
      end
    end else if (!reset_done && beat_pointer == reset_beat) begin
      core_reset   <= 1'b1;
      reset_done   <= 1'b1;
      reset_count  <= RESET_CYCLES;
      beat_pointer <= resume_beat;
    end else if (tile_beat_valid && tile_beat_ready) begin
      beat_pointer <= beat_pointer + 1;
      gap_count    <= 32'(beats[beat_pointer + 1][159:152]);
    end else if (gap_count > 0) begin
      gap_count <= gap_count - 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int next_tile = 0;
  int done_tiles = 0;
  int pending_tile = -1;
  int pending_cycle = 0;
  int output_tile = -1;
  int expected_index = 0;
  int last_start_cycle = -1;
  int spacing_checks = 0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always_ff @(posedge clock) begin
    if (core_reset) begin
      if (reset_done) begin
        next_tile      <= resume_tile;
        pending_tile   <= -1;
        output_tile    <= -1;
        expected_index <= 0;
        done_tiles     <= 0;
        spacing_checks <= 0;
        last_start_cycle <= -1;
      end
    end else begin
      if (lane_tile_start) begin
        if (next_tile >= tile_count) begin
          report("tile start beyond the last tile");
        end else begin
          if (lane_tile_info !== tiles[next_tile][71:0]) begin
            report($sformatf("tile %0d record %h, expected %h", next_tile, lane_tile_info, tiles[next_tile][71:0]));
          end
          if (lane_tile_mean !== tiles[next_tile][83:72]) begin
            report($sformatf("tile %0d mean %0d, expected %0d", next_tile, lane_tile_mean, tiles[next_tile][83:72]));
          end
          if (lane_tile_drop !== tiles[next_tile][84]) begin
            report($sformatf("tile %0d drop %b, expected %b", next_tile, lane_tile_drop, tiles[next_tile][84]));
          end
        end
        if (pending_tile >= 0) begin
          report("tile start before the previous tile's bin 0");
        end
        if (full_rate != 0 && last_start_cycle >= 0) begin
          spacing_checks <= spacing_checks + 1;
          if (cycle - last_start_cycle != 128) begin
            report($sformatf("tile start %0d cycles after the previous one", cycle - last_start_cycle));
          end
        end
        last_start_cycle <= cycle;
        pending_tile     <= next_tile;
        pending_cycle    <= cycle;
        next_tile        <= next_tile + 1;
      end

      if (lane_bin_valid) begin
        int tile;
        tile = output_tile;
        if (lane_bin_index == 7'd0) begin
          if (pending_tile < 0) begin
            report("bin 0 without a tile start");
          end else if (cycle - pending_cycle != 16) begin
            report($sformatf("bin 0 %0d cycles after the tile start", cycle - pending_cycle));
          end
          if (phase != 1'b0) begin
            report("bin 0 on an odd cycle");
          end
          if (expected_index != 0) begin
            report($sformatf("bin 0 after bin %0d", expected_index - 1));
          end
          tile = pending_tile;
          output_tile  <= pending_tile;
          pending_tile <= -1;
        end else if (32'(lane_bin_index) != expected_index) begin
          report($sformatf("bin %0d, expected bin %0d", lane_bin_index, expected_index));
        end
        if (tile >= 0 && tile < tile_count) begin
          logic [47:0] expected;
          expected = values[tile * 128 + 32'(lane_bin_index)];
          if ({lane_bin_im, lane_bin_re} !== expected) begin
            report($sformatf("tile %0d bin %0d (%0d, %0d), expected (%0d, %0d)", tile, lane_bin_index,
                             lane_bin_re, lane_bin_im, $signed(expected[23:0]), $signed(expected[47:24])));
          end
        end
        if (lane_bin_index == 7'd127) begin
          expected_index <= 0;
          done_tiles     <= done_tiles + 1;
        end else begin
          expected_index <= 32'(lane_bin_index) + 1;
        end
      end else if (expected_index != 0) begin
        report($sformatf("bin stream broken after bin %0d", expected_index - 1));
        expected_index <= 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First-cycle clear
  // ---------------------------------------------------------------------------

  // The reset's minimum length counts no pipeline flush, so every valid bit
  // must read 0 after the first edge of core_reset.
  localparam int VALID_BITS = 28;

  logic [VALID_BITS-1:0] datapath_valid;
  logic [VALID_BITS-1:0] valid_before = '0;
  int                    reset_edges = 0;
  int                    clear_checks = 0;
  int                    busy_clears = 0;

  assign datapath_valid = {
    u_front.u_ingest.buffer_full,
    u_front.u_ingest.emitting,
    u_front.u_ingest.stage_a_valid,
    u_front.sample_valid,
    u_front.u_row_dft.multiply_valid,
    u_front.u_row_dft.product_valid,
    u_front.u_row_dft.term_valid,
    u_front.u_row_dft.even_valid,
    u_front.u_row_dft.partial_valid,
    u_front.u_row_dft.quotient_valid,
    u_front.u_row_dft.turn_valid,
    u_front.row_valid,
    u_front.u_transpose.read_delay,
    u_front.u_transpose.read_active,
    u_front.u_transpose.read_pending,
    u_front.column_valid,
    u_front.u_col_dft.multiply_valid,
    u_front.u_col_dft.product_valid,
    u_front.u_col_dft.rotate_valid,
    u_front.u_col_dft.term_valid,
    u_front.u_col_dft.output_active,
    u_front.u_col_dft.select_valid,
    lane_bin_valid
  };

  always_ff @(posedge clock) begin
    reset_edges <= core_reset ? reset_edges + 1 : 0;
    if (reset_edges == 0) begin
      valid_before <= datapath_valid;
    end
    if (reset_edges == 1) begin
      clear_checks <= clear_checks + 1;
      if (reset_done && valid_before != '0) begin
        busy_clears <= busy_clears + 1;
      end
      if (datapath_valid != '0) begin
        report($sformatf("valid bits %b still set after the first reset edge", datapath_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of test
  // ---------------------------------------------------------------------------

  initial begin
    int limit;
    int expected_tiles;
    limit = 2000 + 200 * tile_count;
    for (int index = 0; index < tile_count * 64; index++) begin
      limit += 32'(beats[index][159:152]);
    end
    wait (next_tile == tile_count && expected_index == 0 && pending_tile < 0 && !core_reset || cycle > limit);
    repeat (200) @(posedge clock);
    expected_tiles = tile_count - resume_tile;
    if (cycle > limit) begin
      report("timeout");
    end
    if (done_tiles != expected_tiles) begin
      report($sformatf("%0d tiles out, expected %0d", done_tiles, expected_tiles));
    end
    if (full_rate != 0 && spacing_checks != expected_tiles - 1) begin
      report($sformatf("%0d tile spacings checked, expected %0d", spacing_checks, expected_tiles - 1));
    end
    if (clear_checks != (reset_beat >= 0 ? 2 : 1)) begin
      report($sformatf("%0d first-cycle clears checked", clear_checks));
    end
    if (reset_beat >= 0 && busy_clears != 1) begin
      report("the mid-traffic reset found no valid bit set");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", vectors, errors);
    end
    $display("PASS %s: %0d tiles, %0d bins checked, %0d cycles", vectors, done_tiles, done_tiles * 128, cycle);
    $finish;
  end

endmodule
