module slice_init (
  input  logic       clk,
  input  logic       rst,
  output logic       clearing,
  output logic [6:0] clear_row,
  output logic       done
);

  // every row of every macro is cleared once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
      done <= 1'b0;
    end else if (clearing) begin
      clear_row <= clear_row + 7'd1;
      if (clear_row == 7'd127) begin
        clearing <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
