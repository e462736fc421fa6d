// One output component of a Jones row, four Booth-coded products rounded to 16 bits.
module pfb_jones_sum #(
  parameter logic [3:0] NEGATE = 4'b0000     // terms that are subtracted
) (
  input  logic             clk,
  input  logic [3:0][17:0] coef_code,        // {neg[5:0], two[5:0], one[5:0]} of each coefficient
  input  logic [3:0][15:0] data,
  output logic [15:0]      result
);

  // PARTIAL PRODUCTS
  // Each radix-4 digit gives one row, inverted when the digit is negative, with
  // the missing +1 added at the row's least significant bit.
  logic [17:0] row [4][6];
  logic        row_negative [4][6];

  for (genvar term = 0; term < 4; term++) begin : g_term
    logic [17:0] single;
    logic [17:0] double;

    assign single = {{2{data[term][15]}}, data[term]};
    assign double = {data[term][15], data[term], 1'b0};

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic [17:0] magnitude;

      assign magnitude = ({18{coef_code[term][digit]}} & single)
                       | ({18{coef_code[term][6 + digit]}} & double);
      assign row_negative[term][digit] = coef_code[term][12 + digit] ^ NEGATE[term];
      assign row[term][digit] = magnitude ^ {18{row_negative[term][digit]}};
    end
  end

  // GROUP SUMS
  // Digits are summed in three groups of two, which keeps each tree within a
  // cycle. The second stage combines the groups.
  logic [21:0] group_sum [3];
  logic [21:0] group_sum_q [3];

  for (genvar group = 0; group < 3; group++) begin : g_group
    assign group_sum[group] = 22'($signed(row[0][2 * group])) + (22'($signed(row[0][2 * group + 1])) << 2)
                            + 22'($signed(row[1][2 * group])) + (22'($signed(row[1][2 * group + 1])) << 2)
                            + 22'($signed(row[2][2 * group])) + (22'($signed(row[2][2 * group + 1])) << 2)
                            + 22'($signed(row[3][2 * group])) + (22'($signed(row[3][2 * group + 1])) << 2)
                            + 22'(row_negative[0][2 * group]) + (22'(row_negative[0][2 * group + 1]) << 2)
                            + 22'(row_negative[1][2 * group]) + (22'(row_negative[1][2 * group + 1]) << 2)
                            + 22'(row_negative[2][2 * group]) + (22'(row_negative[2][2 * group + 1]) << 2)
                            + 22'(row_negative[3][2 * group]) + (22'(row_negative[3][2 * group + 1]) << 2);
  end

  always_ff @(posedge clk) begin
    group_sum_q[0] <= group_sum[0];
    group_sum_q[1] <= group_sum[1];
    group_sum_q[2] <= group_sum[2];
  end

  // ROUNDING AND SATURATION
  logic signed [29:0] total;
  logic signed [19:0] scaled;

  assign total = (30'($signed(group_sum_q[2])) <<< 8)
               + (30'($signed(group_sum_q[1])) <<< 4)
               + 30'($signed(group_sum_q[0]))
               + 30'sd512;
  assign scaled = total[29:10];

  always_comb begin
    if (scaled > 20'sd32767) begin
      result = 16'h7fff;
    end else if (scaled < -20'sd32768) begin
      result = 16'h8000;
    end else begin
      result = scaled[15:0];
    end
  end

endmodule
