// Registered, macro-selected BIST bus from the west pins to the seven macros.
module bist_bus (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  output logic [63:0] bist_dout,
  output logic        north_bist_en,
  output logic        north_bist_wen,
  output logic        north_bist_ren,
  output logic [9:0]  north_bist_addr,
  output logic [63:0] north_bist_din,
  output logic [63:0] north_bist_bm,
  output logic        south_bist_en,
  output logic        south_bist_wen,
  output logic        south_bist_ren,
  output logic [9:0]  south_bist_addr,
  output logic [63:0] south_bist_din,
  output logic [63:0] south_bist_bm,
  output logic [8:0]  port_bist_men,
  input  logic [31:0] frame0_a_rdata,
  input  logic [31:0] frame0_b_rdata,
  input  logic [31:0] frame1_a_rdata,
  input  logic [31:0] frame1_b_rdata,
  input  logic [63:0] code_rdata,
  input  logic [63:0] corr0_rdata,
  input  logic [63:0] corr1_rdata,
  input  logic [63:0] grid0_rdata,
  input  logic [63:0] grid1_rdata,
  output logic        func_block,
  output logic        bist_active
);

  // WEST STAGE
  logic        west_en;
  logic        west_en_previous;          // west copy of the second stage
  logic        west_men;
  logic [3:0]  west_sel;
  logic [9:0]  west_addr;
  logic [63:0] west_din;
  logic [63:0] west_bm;
  logic        west_wen;
  logic        west_ren;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      west_en <= 1'b0;
      west_en_previous <= 1'b0;
      west_men <= 1'b0;
    end else begin
      west_en <= bist_en;
      west_en_previous <= west_en;
      west_men <= bist_men;
    end
  end

  always_ff @(posedge clk) begin
    west_sel <= bist_sel;
    west_addr <= bist_addr;
    west_din <= bist_din;
    west_bm <= bist_bm;
    west_wen <= bist_wen;
    west_ren <= bist_ren;
  end

  // ROW STAGE
  // Each row keeps its own copy. Merged, one register drove all seven macros
  // through repair buffers and left the far DIN pins 5 ps inside their slew limit.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_bist_en <= 1'b0;
      south_bist_en <= 1'b0;
    end else begin
      north_bist_en <= west_en;
      south_bist_en <= west_en;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    north_bist_wen <= west_wen;
    north_bist_ren <= west_ren;
    north_bist_addr <= west_addr;
    north_bist_din <= west_din;
    north_bist_bm <= west_bm;
    south_bist_wen <= west_wen;
    south_bist_ren <= west_ren;
    south_bist_addr <= west_addr;
    south_bist_din <= west_din;
    south_bist_bm <= west_bm;
  end

  // PORT ENABLES
  // An access needs bist_en high at the edge before its own, at its own and at the one after. The last
  // is still on the pin here, so the pin is taken unregistered to keep the access in step with BIST_EN.
  logic [8:0] port_select;
  logic       access_legal;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      port_select[k] = west_sel == 4'(k);
    end
  end

  assign access_legal = west_men & bist_en & west_en & west_en_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_bist_men <= 9'd0;
    end else begin
      port_bist_men <= access_legal ? port_select : 9'd0;
    end
  end

  // ENGINE BLOCKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      func_block <= 1'b0;
      bist_active <= 1'b0;
    end else begin
      func_block <= bist_en | west_en | west_en_previous;
      bist_active <= bist_en | func_block;
    end
  end

  // READ RETURN
  logic        read_stage3;
  logic        read_stage4;
  logic        read_stage5;
  logic [3:0]  sel_stage2;
  logic [3:0]  sel_stage3;
  logic [3:0]  sel_stage4;
  logic [63:0] read_mux;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage3 <= 1'b0;
      read_stage4 <= 1'b0;
      read_stage5 <= 1'b0;
    end else begin
      read_stage3 <= (|port_bist_men[8:5] & north_bist_ren) | (|port_bist_men[4:0] & south_bist_ren);
      read_stage4 <= read_stage3;
      read_stage5 <= read_stage4;
    end
  end

  always_ff @(posedge clk) begin
    sel_stage2 <= west_sel;
    sel_stage3 <= sel_stage2;
    sel_stage4 <= sel_stage3;
  end

  always_ff @(posedge clk) begin
    case (sel_stage4)
      4'd0: read_mux <= {32'd0, frame0_a_rdata};
      4'd1: read_mux <= {32'd0, frame0_b_rdata};
      4'd2: read_mux <= {32'd0, frame1_a_rdata};
      4'd3: read_mux <= {32'd0, frame1_b_rdata};
      4'd4: read_mux <= code_rdata;
      4'd5: read_mux <= corr0_rdata;
      4'd6: read_mux <= corr1_rdata;
      4'd7: read_mux <= grid0_rdata;
      // Selects 9 to 15 never return a read, so they share the last port's input
      default: read_mux <= grid1_rdata;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_stage5) begin
      bist_dout <= read_mux;
    end
  end

endmodule
