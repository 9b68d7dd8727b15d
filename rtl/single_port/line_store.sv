// ============================================================================
// line_store.sv : three cascades of stored lines on single-port macros
// ============================================================================

module line_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        scan_mode,
  input  logic        output_held,
  input  logic        slot,
  output logic        south_advance,

  // Position
  input  logic [8:0]  column,
  input  logic [9:0]  width,
  input  logic        detector_top,
  input  logic        detector_bottom,

  // Live beat
  input  logic [29:0] current_head,
  input  logic [31:0] backward_head,
  input  logic [31:0] forward_head,

  // Detector
  input  logic        flag,
  output logic [29:0] detector_current,
  output logic [29:0] backward_above,
  output logic [29:0] backward_centre,
  output logic [29:0] backward_below,
  output logic [29:0] forward_above,
  output logic [29:0] forward_centre,
  output logic [29:0] forward_below,

  // Dilation and output
  output logic [1:0]  stage_1_flags,
  output logic [1:0]  stage_2_flags,
  output logic [29:0] stored_current,

  // Median windows
  output logic [29:0] backward_stage_1,
  output logic [29:0] backward_stage_2,
  output logic [29:0] backward_stage_3,
  output logic [1:0]  backward_code,
  output logic [29:0] forward_stage_1,
  output logic [29:0] forward_stage_2,
  output logic [29:0] forward_stage_3,
  output logic [1:0]  forward_code
);

  localparam int BACKWARD = 0;
  localparam int FORWARD  = 1;

  function automatic logic [8:0] column_ahead(logic [8:0] position, logic [9:0] limit, logic [3:0] offset);
    logic [9:0] sum;
    sum = {1'b0, position} + {6'd0, offset};
    return (sum >= limit) ? 9'(sum - limit) : sum[8:0];
  endfunction

  function automatic logic [8:0] column_behind(logic [8:0] position, logic [9:0] limit, logic [3:0] offset);
    logic [9:0] difference;
    difference = {1'b0, position} - {6'd0, offset};
    return ({1'b0, position} < {6'd0, offset}) ? 9'(difference + limit) : difference[8:0];
  endfunction

  logic [1:0][31:0] compensated_head;

  assign compensated_head[BACKWARD] = backward_head;
  assign compensated_head[FORWARD]  = forward_head;

  // ==========================================================================
  // Stall registers
  // ==========================================================================

  logic south_stall;
  logic middle_stall;
  logic north_stall;
  logic middle_advance;
  logic north_advance;

  // One copy for each band, all fed from the output port. The south band
  // holds the current cascade, the middle band stages 0 and 1 of the
  // compensated cascades and the detector inputs, the north band stages 2
  // and 3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      south_stall  <= 1'b0;
      middle_stall <= 1'b0;
      north_stall  <= 1'b0;
    end
    else begin
      south_stall  <= output_held;
      middle_stall <= output_held;
      north_stall  <= output_held;
    end
  end

  assign south_advance  = slot & ~south_stall;
  assign middle_advance = slot & ~middle_stall;
  assign north_advance  = slot & ~north_stall;

  // ==========================================================================
  // Addresses
  // ==========================================================================

  // Each macro is read L columns ahead of the live column and written D
  // columns behind it, where D = -1 writes one column ahead. The write
  // address trails the read address by the lead L + D, which stays between 1
  // and 15, so a read still sees the line written before at the narrowest
  // stripe. Each macro holds pixel pairs and is read in the slots of one
  // column parity and written in those of the other, which needs every lead
  // to be even (line_buffer_ram.sv).
  //
  //   macro                  L    D   lead   read word goes to
  //   current 0              2    0    2     detector, current 1
  //   backward 0, forward 0  2    0    2     detector, stage 1
  //   current 1, current 2  -2    4    2     dilation, current 2, output
  //   backward 1, forward 1  3    1    4     detector, median, stage 2
  //   stages 2 and 3         3   -1    2     median, next stage

  // Each write address is registered beside its read address, as the read
  // address less the lead, so that the macro's address setup follows a
  // register and a multiplexer alone. A reset starts every address at column
  // 0, whose slot reads and does not write.

  // South addresses of the next slot
  logic            south_address_clk;
  logic [8:0]      current_read_address_0;
  logic [8:0]      current_read_address_1;
  logic [8:0]      current_read_address_2;
  logic [8:0]      current_write_address_0;
  logic [8:0]      current_write_address_1;
  logic [8:0]      current_write_address_2;

  clock_gate u_south_address_gate (
    .clk         (clk),
    .enable      (south_advance),
    .test_enable (test_enable),
    .gated_clk   (south_address_clk)
  );

  always_ff @(posedge south_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_read_address_0  <= '0;
      current_read_address_1  <= '0;
      current_read_address_2  <= '0;
      current_write_address_0 <= '0;
      current_write_address_1 <= '0;
      current_write_address_2 <= '0;
    end
    else begin
      current_read_address_0  <= column_ahead(column, width, 4'd3);
      current_read_address_1  <= column_behind(column, width, 4'd1);
      current_read_address_2  <= column_behind(column, width, 4'd1);
      current_write_address_0 <= column_ahead(column, width, 4'd1);
      current_write_address_1 <= column_behind(column, width, 4'd3);
      current_write_address_2 <= column_behind(column, width, 4'd3);
    end
  end

  // Middle addresses of the next slot
  // Stage 1 counts from a copy of the column one slot old, so its offset is
  // two larger than the read lead. The north band keeps a copy of its own.
  logic            middle_address_clk;
  logic [8:0]      middle_column;
  logic [9:0]      middle_width;
  logic [1:0][8:0] stage_0_read_address;
  logic [1:0][8:0] stage_1_read_address;
  logic [1:0][8:0] stage_0_write_address;
  logic [1:0][8:0] stage_1_write_address;

  clock_gate u_middle_address_gate (
    .clk         (clk),
    .enable      (middle_advance),
    .test_enable (test_enable),
    .gated_clk   (middle_address_clk)
  );

  always_ff @(posedge middle_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_column         <= '0;
      middle_width          <= '0;
      stage_0_read_address  <= '0;
      stage_0_write_address <= '0;
      stage_1_read_address  <= '0;
      stage_1_write_address <= '0;
    end
    else begin
      middle_column <= column;
      middle_width  <= width;
      for (int d = 0; d < 2; d++) begin
        stage_0_read_address[d]  <= column_ahead(column, width, 4'd3);
        stage_0_write_address[d] <= column_ahead(column, width, 4'd1);
        stage_1_read_address[d]  <= column_ahead(middle_column, middle_width, 4'd5);
        stage_1_write_address[d] <= column_ahead(middle_column, middle_width, 4'd1);
      end
    end
  end

  // North addresses of the next slot
  logic            north_address_clk;
  logic [8:0]      north_column;
  logic [9:0]      north_width;
  logic [1:0][8:0] stage_2_read_address;
  logic [1:0][8:0] stage_3_read_address;
  logic [1:0][8:0] stage_2_write_address;
  logic [1:0][8:0] stage_3_write_address;

  clock_gate u_north_address_gate (
    .clk         (clk),
    .enable      (north_advance),
    .test_enable (test_enable),
    .gated_clk   (north_address_clk)
  );

  always_ff @(posedge north_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      north_column          <= '0;
      north_width           <= '0;
      stage_2_read_address  <= '0;
      stage_3_read_address  <= '0;
      stage_2_write_address <= '0;
      stage_3_write_address <= '0;
    end
    else begin
      north_column <= column;
      north_width  <= width;
      for (int d = 0; d < 2; d++) begin
        stage_2_read_address[d]  <= column_ahead(north_column, north_width, 4'd5);
        stage_3_read_address[d]  <= column_ahead(north_column, north_width, 4'd5);
        stage_2_write_address[d] <= column_ahead(north_column, north_width, 4'd3);
        stage_3_write_address[d] <= column_ahead(north_column, north_width, 4'd3);
      end
    end
  end

  // ==========================================================================
  // Current cascade
  // ==========================================================================

  logic [31:0]      current_data_0;
  logic [31:0]      current_data_1;
  logic [31:0]      current_data_2;
  logic [31:0]      current_write_data_1;
  logic [31:0]      current_write_data_2;
  logic             current_read_clk;
  logic [29:0]      current_read_0;
  logic [31:0]      current_read_1;
  logic [31:0]      current_read_2;
  logic             current_delay_clk;
  logic [2:0][29:0] current_delay;

  // Stage 1 keeps the flag of its own line and the flag it held before.
  assign current_write_data_1 = {current_read_1[30], flag, current_delay[2]};

  // Stage 2 keeps the older flag of stage 1 and the newer flag it held before.
  assign current_write_data_2 = {current_read_2[30], current_read_1[31], current_read_1[29:0]};

  line_buffer_ram u_current_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (south_advance),
    .width         (width),
    .read_address  (current_read_address_0),
    .read_data     (current_data_0),
    .write_address (current_write_address_0),
    .write_data    ({2'b00, current_head})
  );

  line_buffer_ram u_current_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (south_advance),
    .width         (width),
    .read_address  (current_read_address_1),
    .read_data     (current_data_1),
    .write_address (current_write_address_1),
    .write_data    (current_write_data_1)
  );

  line_buffer_ram u_current_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (south_advance),
    .width         (width),
    .read_address  (current_read_address_2),
    .read_data     (current_data_2),
    .write_address (current_write_address_2),
    .write_data    (current_write_data_2)
  );

  // Read registers at the macro pins
  clock_gate u_current_read_gate (
    .clk         (clk),
    .enable      (south_advance),
    .test_enable (test_enable),
    .gated_clk   (current_read_clk)
  );

  always_ff @(posedge current_read_clk) begin
    current_read_0 <= current_data_0[29:0];
    current_read_1 <= current_data_1;
    current_read_2 <= current_data_2;
  end

  // Stage 0 word held until its stage 1 flag is known
  clock_gate u_current_delay_gate (
    .clk         (clk),
    .enable      (south_advance),
    .test_enable (test_enable),
    .gated_clk   (current_delay_clk)
  );

  always_ff @(posedge current_delay_clk) begin
    current_delay[0] <= detector_current;
    current_delay[1] <= current_delay[0];
    current_delay[2] <= current_delay[1];
  end

  assign stage_1_flags  = current_read_1[31:30];
  assign stage_2_flags  = current_read_2[31:30];
  assign stored_current = current_read_2[29:0];

  // ==========================================================================
  // Compensated cascades
  // ==========================================================================

  logic [1:0][31:0] stage_0_data;
  logic [1:0][31:0] stage_1_data;
  logic [1:0][31:0] stage_2_data;
  logic [1:0][31:0] stage_3_data;
  logic [1:0][31:0] stage_3_write_data;
  logic [1:0][31:0] stage_0_read;
  logic [1:0][31:0] stage_1_read;
  logic [1:0][31:0] stage_2_read;
  logic [1:0][29:0] stage_3_read;
  logic [1:0][31:0] stage_channel;
  logic [1:0][29:0] above_channel;

  for (genvar d = 0; d < 2; d++) begin : g_stage_3_word
    assign stage_3_write_data[d] = {2'b00, stage_2_read[d][29:0]};
  end

  // Backward
  line_buffer_ram u_backward_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (middle_advance),
    .width         (width),
    .read_address  (stage_0_read_address[BACKWARD]),
    .read_data     (stage_0_data[BACKWARD]),
    .write_address (stage_0_write_address[BACKWARD]),
    .write_data    (backward_head)
  );

  line_buffer_ram u_backward_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (middle_advance),
    .width         (middle_width),
    .read_address  (stage_1_read_address[BACKWARD]),
    .read_data     (stage_1_data[BACKWARD]),
    .write_address (stage_1_write_address[BACKWARD]),
    .write_data    (stage_channel[BACKWARD])
  );

  line_buffer_ram u_backward_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (north_advance),
    .width         (north_width),
    .read_address  (stage_2_read_address[BACKWARD]),
    .read_data     (stage_2_data[BACKWARD]),
    .write_address (stage_2_write_address[BACKWARD]),
    .write_data    (stage_1_read[BACKWARD])
  );

  line_buffer_ram u_backward_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (north_advance),
    .width         (north_width),
    .read_address  (stage_3_read_address[BACKWARD]),
    .read_data     (stage_3_data[BACKWARD]),
    .write_address (stage_3_write_address[BACKWARD]),
    .write_data    (stage_3_write_data[BACKWARD])
  );

  // Forward
  line_buffer_ram u_forward_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (middle_advance),
    .width         (width),
    .read_address  (stage_0_read_address[FORWARD]),
    .read_data     (stage_0_data[FORWARD]),
    .write_address (stage_0_write_address[FORWARD]),
    .write_data    (forward_head)
  );

  line_buffer_ram u_forward_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (middle_advance),
    .width         (middle_width),
    .read_address  (stage_1_read_address[FORWARD]),
    .read_data     (stage_1_data[FORWARD]),
    .write_address (stage_1_write_address[FORWARD]),
    .write_data    (stage_channel[FORWARD])
  );

  line_buffer_ram u_forward_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (north_advance),
    .width         (north_width),
    .read_address  (stage_2_read_address[FORWARD]),
    .read_data     (stage_2_data[FORWARD]),
    .write_address (stage_2_write_address[FORWARD]),
    .write_data    (stage_1_read[FORWARD])
  );

  line_buffer_ram u_forward_3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .scan_mode     (scan_mode),
    .advance       (north_advance),
    .width         (north_width),
    .read_address  (stage_3_read_address[FORWARD]),
    .read_data     (stage_3_data[FORWARD]),
    .write_address (stage_3_write_address[FORWARD]),
    .write_data    (stage_3_write_data[FORWARD])
  );

  // ==========================================================================
  // Compensated read registers
  // ==========================================================================

  logic middle_read_clk;
  logic north_read_clk;

  clock_gate u_middle_read_gate (
    .clk         (clk),
    .enable      (middle_advance),
    .test_enable (test_enable),
    .gated_clk   (middle_read_clk)
  );

  always_ff @(posedge middle_read_clk) begin
    stage_0_read <= stage_0_data;
    stage_1_read <= stage_1_data;
  end

  clock_gate u_north_read_gate (
    .clk         (clk),
    .enable      (north_advance),
    .test_enable (test_enable),
    .gated_clk   (north_read_clk)
  );

  always_ff @(posedge north_read_clk) begin
    for (int d = 0; d < 2; d++) begin
      stage_2_read[d] <= stage_2_data[d];
      stage_3_read[d] <= stage_3_data[d][29:0];
    end
  end

  assign backward_stage_1 = stage_1_read[BACKWARD][29:0];
  assign backward_stage_2 = stage_2_read[BACKWARD][29:0];
  assign backward_stage_3 = stage_3_read[BACKWARD];
  assign backward_code    = stage_2_read[BACKWARD][31:30];
  assign forward_stage_1  = stage_1_read[FORWARD][29:0];
  assign forward_stage_2  = stage_2_read[FORWARD][29:0];
  assign forward_stage_3  = stage_3_read[FORWARD];
  assign forward_code     = stage_2_read[FORWARD][31:30];

  // ==========================================================================
  // Transport registers
  // ==========================================================================

  // Stage 0 words wait a slot before stage 1 writes them, and stage 1 words
  // a slot before the detector takes them beside the live column.
  logic north_channel_clk;
  logic south_channel_clk;

  clock_gate u_north_channel_gate (
    .clk         (clk),
    .enable      (middle_advance),
    .test_enable (test_enable),
    .gated_clk   (north_channel_clk)
  );

  always_ff @(posedge north_channel_clk)
    stage_channel <= stage_0_read;

  clock_gate u_south_channel_gate (
    .clk         (clk),
    .enable      (middle_advance),
    .test_enable (test_enable),
    .gated_clk   (south_channel_clk)
  );

  always_ff @(posedge south_channel_clk) begin
    for (int d = 0; d < 2; d++)
      above_channel[d] <= stage_1_read[d][29:0];
  end

  // ==========================================================================
  // Detector input registers
  // ==========================================================================

  // Rows outside the stripe repeat the detector line
  logic             detector_clk;
  logic [1:0][29:0] above;
  logic [1:0][29:0] centre;
  logic [1:0][29:0] below;

  clock_gate u_detector_gate (
    .clk         (clk),
    .enable      (middle_advance),
    .test_enable (test_enable),
    .gated_clk   (detector_clk)
  );

  always_ff @(posedge detector_clk) begin
    detector_current <= current_read_0;
    for (int d = 0; d < 2; d++) begin
      centre[d] <= stage_0_read[d][29:0];
      above[d]  <= detector_top    ? stage_0_read[d][29:0] : above_channel[d];
      below[d]  <= detector_bottom ? stage_0_read[d][29:0] : compensated_head[d][29:0];
    end
  end

  assign backward_above  = above[BACKWARD];
  assign backward_centre = centre[BACKWARD];
  assign backward_below  = below[BACKWARD];
  assign forward_above   = above[FORWARD];
  assign forward_centre  = centre[FORWARD];
  assign forward_below   = below[FORWARD];

endmodule
