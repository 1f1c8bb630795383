// ============================================================================
// mfnr_drain.sv
// Sum-store readout and output skid buffer
// ============================================================================

module mfnr_drain (
  input  logic         clock,
  input  logic         core_reset,
  input  logic         phase,

  // Command from the sequencer
  input  logic         drain_command_valid,
  input  logic         drain_command_region,
  input  logic [1:0]   drain_command_macro,
  input  logic [27:0]  drain_command_counts,
  output logic         drain_command_done,

  // Sum store
  output logic         drain_read,
  output logic         drain_region,
  output logic [1:0]   drain_macro,
  output logic [7:0]   drain_address,
  input  logic [127:0] drain_read_data,

  // Output stream
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tuser,
  input  logic         m_axis_tready
);

  // Reads issue on even cycles only and reach the buffer three cycles later,
  // and every read in flight counts as occupied. Four words keep one bin per
  // cycle after a stall, where three would hold the next read back two cycles.
  localparam int BUFFER_DEPTH = 4;

  typedef struct packed {
    logic [1:0] macro;
    logic [1:0] slot;
    logic [6:0] count;
    logic       last;
  } word_tag_t;

  // ---------------------------------------------------------------------------
  // Command registers
  // ---------------------------------------------------------------------------

  logic       busy;
  logic       finished;
  logic       region;
  logic [1:0] macro;
  logic [6:0] counts [4];
  logic [1:0] slot;
  logic [5:0] word;

  logic [6:0] slot_count;

  assign slot_count = counts[slot];

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic                read_delay_valid [2];
  word_tag_t           read_delay_tag   [2];
  word_tag_t           read_tag;

  logic [2:0]          buffer_count;
  logic [1:0]          in_flight;
  logic                buffer_room;
  logic                issue;
  logic                advance_slot;

  assign in_flight   = 2'(drain_read) + 2'(read_delay_valid[0]) + 2'(read_delay_valid[1]);
  assign buffer_room = 3'(buffer_count) + 3'(in_flight) < 3'(BUFFER_DEPTH);

  assign issue        = busy && !finished && slot_count != '0 && !phase && buffer_room;
  assign advance_slot = busy && !finished && (slot_count == '0 || (issue && word == 6'd63));

  always_ff @(posedge clock) begin
    if (core_reset) begin
      busy               <= 1'b0;
      finished           <= 1'b0;
      drain_command_done <= 1'b0;
    end else begin
      drain_command_done <= 1'b0;

      if (drain_command_valid) begin
        busy     <= 1'b1;
        finished <= 1'b0;
      end else if (advance_slot && slot == 2'd3) begin
        finished <= 1'b1;
      end

      if (busy && finished && in_flight == '0) begin
        busy               <= 1'b0;
        drain_command_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (drain_command_valid) begin
      region <= drain_command_region;
      macro  <= drain_command_macro;
      for (int s = 0; s < 4; s++) begin
        counts[s] <= drain_command_counts[7 * s +: 7];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (core_reset || drain_command_valid) begin
      slot <= '0;
      word <= '0;
    end else begin
      if (issue) begin
        word <= word + 6'd1;
      end
      if (advance_slot) begin
        slot <= slot + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read requests
  // ---------------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (core_reset) begin
      drain_read          <= 1'b0;
      read_delay_valid[0] <= 1'b0;
      read_delay_valid[1] <= 1'b0;
    end else begin
      drain_read          <= issue;
      read_delay_valid[0] <= drain_read;
      read_delay_valid[1] <= read_delay_valid[0];
    end
  end

  always_ff @(posedge clock) begin
    if (issue) begin
      drain_region  <= region;
      drain_macro   <= macro;
      drain_address <= {slot, word};
      read_tag      <= {macro, slot, slot_count, word == 6'd63};
    end
    read_delay_tag[0] <= read_tag;
    read_delay_tag[1] <= read_delay_tag[0];
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [127:0]        buffer_data [BUFFER_DEPTH];
  word_tag_t           buffer_tag  [BUFFER_DEPTH];
  logic [1:0]          buffer_write_pointer;
  logic [1:0]          buffer_read_pointer;
  logic                buffer_write;
  logic                buffer_pop;
  logic                output_load;
  logic                output_high;

  assign buffer_write = read_delay_valid[1];
  assign output_load  = buffer_count != '0 && (!m_axis_tvalid || m_axis_tready);
  assign buffer_pop   = output_load && output_high;

  always_ff @(posedge clock) begin
    if (core_reset) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_count         <= '0;
    end else begin
      if (buffer_write) begin
        buffer_write_pointer <= buffer_write_pointer == 2'(BUFFER_DEPTH - 1)
                              ? '0 : buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= buffer_read_pointer == 2'(BUFFER_DEPTH - 1)
                             ? '0 : buffer_read_pointer + 2'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_write) - 3'(buffer_pop);
    end
  end

  always_ff @(posedge clock) begin
    if (buffer_write) begin
      buffer_data[buffer_write_pointer] <= drain_read_data;
      buffer_tag[buffer_write_pointer]  <= read_delay_tag[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic [127:0]        head_data;
  word_tag_t           head_tag;

  assign head_data = buffer_data[buffer_read_pointer];
  assign head_tag  = buffer_tag[buffer_read_pointer];

  always_ff @(posedge clock) begin
    if (core_reset) begin
      m_axis_tvalid <= 1'b0;
      output_high   <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= 1'b1;
      output_high   <= !output_high;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // tlast and tuser are reset with tvalid, so no control output of the
  // stream is unknown before the first bin.
  always_ff @(posedge clock) begin
    if (core_reset) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (output_load) begin
      m_axis_tlast <= output_high && head_tag.last;
      m_axis_tuser <= {5'd0, head_tag.count, head_tag.macro, head_tag.slot};
    end
  end

  always_ff @(posedge clock) begin
    if (output_load) begin
      m_axis_tdata <= output_high ? head_data[127:64] : head_data[63:0];
    end
  end

endmodule
