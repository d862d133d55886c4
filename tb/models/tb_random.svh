// A generator of our own keeps a seed's run the same on any simulator.
  logic [63:0] random_state;
  int          seed;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic bit chance(int out_of_1024);
    logic [31:0] draw;
    draw = random_word();
    return int'(draw[9:0]) < out_of_1024;
  endfunction

  function automatic int pick(int a, int b, int c, int d);
    logic [31:0] draw;
    draw = random_word();
    case (draw[1:0])
      2'd0:    return a;
      2'd1:    return b;
      2'd2:    return c;
      default: return d;
    endcase
  endfunction
