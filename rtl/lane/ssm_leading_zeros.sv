module ssm_leading_zeros (
  input  logic [37:0] value,
  output logic [5:0]  count,
  output logic        zero
);

  logic [63:0] padded;

  assign padded = {value, 26'd0};

  // groups double in width at each level, most significant group first
  for (genvar level = 0; level <= 6; level++) begin : g_level
    logic [(64 >> level) - 1:0]      group_valid;
    logic [(64 >> level) - 1:0][5:0] group_count;

    for (genvar j = 0; j < (64 >> level); j++) begin : g_group
      if (level == 0) begin : g_bit
        assign group_valid[j] = padded[63 - j];
        assign group_count[j] = 6'd0;
      end else begin : g_merge
        logic upper_valid;
        logic lower_valid;

        assign upper_valid = g_level[level - 1].group_valid[2 * j];
        assign lower_valid = g_level[level - 1].group_valid[2 * j + 1];
        assign group_valid[j] = upper_valid | lower_valid;
        assign group_count[j] = upper_valid ? g_level[level - 1].group_count[2 * j]
                                            : (g_level[level - 1].group_count[2 * j + 1] | 6'(1 << (level - 1)));
      end
    end
  end

  assign count = g_level[6].group_count[0];
  assign zero = !g_level[6].group_valid[0];

endmodule
