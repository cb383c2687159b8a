// Branch popcount

module lpm_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [7:0][1:0] pair_count;
  logic [3:0][2:0] quad_count;
  logic [1:0][3:0] octet_count;

  // add as a balanced tree
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pair_count[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad_count[i] = {1'b0, pair_count[2*i]} + {1'b0, pair_count[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet_count[i] = {1'b0, quad_count[2*i]} + {1'b0, quad_count[2*i+1]};
    end
    count = {1'b0, octet_count[0]} + {1'b0, octet_count[1]};
  end

endmodule
