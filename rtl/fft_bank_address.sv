module fft_bank_address (
  input  logic [2:0]      pass,
  input  logic [7:0]      butterfly,
  input  logic [1:0]      rotation,
  output logic [3:0][7:0] address
);

  logic [3:0][1:0] leg;

  // The four legs differ only in the base-4 digit of weight 4^(4-pass), and
  // leg k lies in bank (rotation + k) mod 4.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      leg[bank] = 2'(bank) - rotation;
      case (pass)
        3'd0: address[bank] = {leg[bank], butterfly[7:2]};
        3'd1: address[bank] = {butterfly[7:6], leg[bank], butterfly[5:2]};
        3'd2: address[bank] = {butterfly[7:4], leg[bank], butterfly[3:2]};
        3'd3: address[bank] = {butterfly[7:2], leg[bank]};
        default: address[bank] = butterfly;
      endcase
    end
  end

endmodule
