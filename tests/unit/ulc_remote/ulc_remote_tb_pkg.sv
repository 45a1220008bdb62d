package ulc_remote_tb_pkg;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = value[7 - b];
    end
    return result;
  endfunction

  // stand-in correlation: a weighted sum of the frame's bins
  function automatic longint bin_weight(input logic [23:0] bin, input int n);
    longint i;
    longint q;
    i = longint'($signed(bin[23:12]));
    q = longint'($signed(bin[11:0]));
    return (i + 3 * q) * longint'(n + 1);
  endfunction

  function automatic longint head_weight(input logic [263:0] head);
    longint sum;
    sum = 0;
    for (int n = 0; n < 11; n++) begin
      sum += bin_weight(head[24*n +: 24], n);
    end
    return sum;
  endfunction

  // window 7 reaches the top bits of the power field, and roots that are multiples of 4 give
  // windows 3 and 5 one equal power near the top, to check that the first peak wins a tie
  function automatic logic [30:0] window_power(input longint sum, input logic [7:0] root, input int w);
    longint mixed;
    longint limit;
    if (root[1:0] == 2'd0 && (w == 3 || w == 5)) begin
      mixed = sum < 0 ? -sum : sum;
      return 31'(64'd1999999000 + mixed % 997);
    end
    mixed = (sum * (longint'(root) + 1) + longint'(w)) * 64'd2654435761;
    mixed = mixed ^ (mixed >>> 29);
    if (mixed < 0) begin
      mixed = -mixed;
    end
    limit = w == 7 ? 64'd2000000000 : 64'd200000000;
    return 31'(mixed % limit);
  endfunction

  // the real part tells tied windows apart
  function automatic logic [15:0] window_re(input logic [30:0] power, input int root_index, input int w);
    return power[15:0] ^ {3'(root_index), 3'(w), 10'd0};
  endfunction

endpackage
