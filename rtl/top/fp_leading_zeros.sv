// Leading zeros of a W-bit value by a binary tree, W for a zero value
module fp_leading_zeros #(
  parameter  int W  = 68,
  localparam int CW = $clog2(W + 1)
) (
  input  logic [W-1:0]  value,
  output logic [CW-1:0] count
);

  localparam int K = $clog2(W + 1);
  localparam int P = 1 << K;

  // A one just below the value stops the count at W.
  logic [P-1:0] padded;

  assign padded = {value, 1'b1, (P - W - 1)'(0)};

  always_comb begin
    logic         empty [K+1][P];
    logic [K-1:0] zeros [K+1][P];
    for (int i = 0; i < P; i++) begin
      empty[0][i] = ~padded[i];
      zeros[0][i] = '0;
    end
    for (int l = 1; l <= K; l++) begin
      for (int i = 0; i < (P >> l); i++) begin
        empty[l][i] = empty[l-1][2*i+1] & empty[l-1][2*i];
        if (empty[l-1][2*i+1]) begin
          zeros[l][i] = K'(1 << (l - 1)) + zeros[l-1][2*i];
        end else begin
          zeros[l][i] = zeros[l-1][2*i+1];
        end
      end
      for (int i = (P >> l); i < P; i++) begin
        empty[l][i] = 1'b0;
        zeros[l][i] = '0;
      end
    end
    count = CW'(zeros[K][0]);
  end

endmodule
