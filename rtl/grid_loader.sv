module grid_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [111:0] ready_slots,
  input  logic [6:0]   ready_period_count,
  input  logic [7:0]   ready_errors,
  output logic         ld_rd_en,
  output logic [7:0]   ld_rd_addr,
  input  logic [127:0] ld_rd_data,
  output logic         ld_release,
  output logic         load_valid,
  output logic [5:0]   load_row,
  output logic [3:0]   load_group,
  output logic [255:0] load_data,
  output logic         done,
  output logic [1:0]   shift,
  output logic [7:0]   errors
);

  // dataset description, latched at start
  logic       config_clk;
  logic [6:0] slot [16];
  logic [6:0] period_count;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    for (int c = 0; c < 16; c++) begin
      slot[c] <= ready_slots[7*c +: 7];
    end
    period_count <= ready_period_count;
    errors       <= ready_errors;
  end

  // sequencing
  logic       prologue;
  logic [2:0] prologue_count;
  logic       running;
  logic [5:0] row;
  logic [3:0] group;
  logic       run_last;

  assign run_last = running && (row == 6'd63) && (group == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prologue       <= 1'b0;
      prologue_count <= '0;
      running        <= 1'b0;
      row            <= '0;
      group          <= '0;
    end else begin
      if (start) begin
        prologue       <= 1'b1;
        prologue_count <= '0;
      end else if (prologue) begin
        prologue_count <= prologue_count + 3'd1;
        if (prologue_count == 3'd6) begin
          prologue <= 1'b0;
          running  <= 1'b1;
          row      <= '0;
          group    <= '0;
        end
      end else if (running) begin
        group <= group + 4'd1;
        if (group == 4'd15) begin
          row <= row + 6'd1;
        end
        if (run_last) begin
          running <= 1'b0;
        end
      end
    end
  end

  // store reads: row 0 in the prologue, row r+1 during groups 0 to 3 of row r
  logic       fetch;
  logic [1:0] fetch_quad;
  logic [5:0] fetch_row;
  logic       fetch_last;
  logic [6:0] next_row;

  assign next_row = {1'b0, row} + 7'd1;

  always_comb begin
    fetch      = 1'b0;
    fetch_quad = group[1:0];
    fetch_row  = next_row[5:0];
    if (prologue) begin
      fetch      = (prologue_count < 3'd4);
      fetch_quad = prologue_count[1:0];
      fetch_row  = '0;
    end else if (running) begin
      fetch = (group < 4'd4) && (next_row < period_count);
    end
    fetch_last = fetch && (fetch_quad == 2'd3) && ({1'b0, fetch_row} == period_count - 7'd1);
  end

  logic       read_last;
  logic [1:0] return_valid;
  logic [1:0] return_quad [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_rd_en       <= 1'b0;
      ld_rd_addr     <= '0;
      read_last      <= 1'b0;
      ld_release     <= 1'b0;
      return_valid   <= '0;
      return_quad[0] <= '0;
      return_quad[1] <= '0;
    end else begin
      ld_rd_en        <= fetch;
      ld_rd_addr      <= {fetch_quad, fetch_row};
      read_last       <= fetch_last;
      ld_release      <= ld_rd_en && read_last;
      return_valid[0] <= ld_rd_en;
      return_quad[0]  <= ld_rd_addr[7:6];
      return_valid[1] <= return_valid[0];
      return_quad[1]  <= return_quad[0];
    end
  end

  // row buffers: the next row fills while the current row is written out
  logic [3:0]   quad_clk;
  logic [511:0] next_buffer;
  logic [511:0] current_buffer;
  logic         current_clk;

  for (genvar q = 0; q < 4; q++) begin : g_quad
    logic [127:0] channels;

    clock_gate u_quad_gate (
      .clk        (clk),
      .enable     (return_valid[1] && (return_quad[1] == q)),
      .test_enable(scan_en),
      .gated_clk  (quad_clk[q])
    );

    always_ff @(posedge quad_clk[q]) begin
      channels <= ld_rd_data;
    end

    assign next_buffer[128*q +: 128] = channels;
  end

  clock_gate u_current_gate (
    .clk        (clk),
    .enable     (running && (group == 4'd0)),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_buffer <= next_buffer;
  end

  // bin select: the highest channel on a bin wins, rows at or past P stay zero
  logic       row_active;
  logic [7:0] hit  [16];
  logic [7:0] bin_used;
  logic [3:0] bin_channel [8];

  assign row_active = ({1'b0, row} < period_count);

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 8; k++) begin
        hit[c][k] = row_active && (slot[c][6:3] == group) && (slot[c][2:0] == 3'(k));
      end
    end
    for (int k = 0; k < 8; k++) begin
      bin_used[k]    = 1'b0;
      bin_channel[k] = '0;
      for (int c = 0; c < 16; c++) begin
        if (hit[c][k]) begin
          bin_used[k]    = 1'b1;
          bin_channel[k] = 4'(c);
        end
      end
    end
  end

  logic       select_valid;
  logic       select_last;
  logic [5:0] select_row;
  logic [3:0] select_group;
  logic [7:0] select_used;
  logic [3:0] select_channel [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= running;
      select_last  <= run_last;
    end
  end

  always_ff @(posedge clk) begin
    select_row     <= row;
    select_group   <= group;
    select_used    <= bin_used;
    select_channel <= bin_channel;
  end

  // grid words and the initial scale
  logic [255:0] group_data;
  logic         group_big1;
  logic         group_big2;

  always_comb begin
    group_big1 = 1'b0;
    group_big2 = 1'b0;
    for (int k = 0; k < 8; k++) begin
      group_data[32*k +: 32] = select_used[k] ? current_buffer[32*select_channel[k] +: 32] : 32'd0;
    end
    for (int v = 0; v < 16; v++) begin
      group_big2 = group_big2 | (group_data[16*v+15] ^ group_data[16*v+14]);
      group_big1 = group_big1 | (group_data[16*v+15] ^ group_data[16*v+14]) | (group_data[16*v+14] ^ group_data[16*v+13]);
    end
  end

  logic output_clk;
  logic big1;
  logic big2;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (select_valid),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    load_row   <= select_row;
    load_group <= select_group;
    load_data  <= group_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      done       <= 1'b0;
      big1       <= 1'b0;
      big2       <= 1'b0;
    end else begin
      load_valid <= select_valid;
      done       <= select_valid && select_last;
      if (start) begin
        big1 <= 1'b0;
        big2 <= 1'b0;
      end else if (select_valid) begin
        big1 <= big1 | group_big1;
        big2 <= big2 | group_big2;
      end
    end
  end

  assign shift = big2 ? 2'd2 : (big1 ? 2'd1 : 2'd0);

endmodule
