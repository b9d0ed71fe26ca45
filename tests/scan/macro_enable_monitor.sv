// Flags a macro port whose MEN, BIST_EN or BIST_MEN is high while scan_en is high.
module macro_enable_monitor (
  input logic clk,
  input logic men,
  input logic bist_en,
  input logic bist_men
);

  import scan_flush_pkg::*;

  initial begin
    enable_ports++;
  end

  always @(posedge men or posedge bist_en or posedge bist_men) begin
    if (scan_en) begin
      enable_faults++;
      if (enable_faults <= 10) begin
        $display("SCAN FLUSH %m: enable rises during shift (MEN %b BIST_EN %b BIST_MEN %b) at %0t", men, bist_en, bist_men, $time);
      end
    end
  end

  always @(posedge clk) begin
    if (scan_en) begin
      enable_checks++;
      if (men || bist_en || bist_men) begin
        enable_faults++;
        if (enable_faults <= 10) begin
          $display("SCAN FLUSH %m: enable high at a clock edge during shift (MEN %b BIST_EN %b BIST_MEN %b) at %0t", men, bist_en, bist_men, $time);
        end
      end
    end
  end

endmodule
