package gate_check_pkg;

  localparam int OFF = 0;
  localparam int HIGH = 1;
  localparam int LOW = 2;
  localparam longint NEVER = -(64'sd1 <<< 40);

  // expected gate outputs of one axis, edge by edge
  class gate_checker;
    int axis;
    bit from_strobe;
    int conducting[3];
    longint turn_on_edge[3];
    int turn_on_side[3];
    int dead_edges;
    longint loose_until;
    longint trip_edge;
    bit tripped;

    // history of the pins
    bit [2:0] last_high;
    bit [2:0] last_low;
    longint changed_edge[6];
    longint fell_edge[6];
    longint load_edge;
    longint first_change;
    bit load_changes;
    string messages[$];

    // from_strobe selects the reading in which a starting axis counts its first dead time from the strobe
    function new(input int axis, input bit from_strobe);
      this.axis = axis;
      this.from_strobe = from_strobe;
      last_high = 0;
      last_low = 0;
      dead_edges = 0;
      reset();
    endfunction

    // clk-domain reset: every gate low at once
    function void reset();
      for (int p = 0; p < 3; p++) begin
        conducting[p] = OFF;
        turn_on_edge[p] = NEVER;
        turn_on_side[p] = OFF;
      end
      for (int i = 0; i < 6; i++) begin
        changed_edge[i] = NEVER;
        fell_edge[i] = NEVER;
      end
      loose_until = NEVER;
      trip_edge = NEVER;
      tripped = 0;
      load_edge = NEVER;
      first_change = NEVER;
      load_changes = 0;
    endfunction

    function void report(input string text);
      messages.push_back($sformatf("axis %0d: %s", axis, text));
    endfunction

    // the strobe at which a stopped axis starts: in the second reading its gate register still holds state 0
    function void enable(input longint clock_edge, input int dead);
      if (!from_strobe || tripped)
        return;
      dead_edges = dead;
      for (int p = 0; p < 3; p++)
        if (conducting[p] == OFF && turn_on_edge[p] == NEVER) begin
          turn_on_side[p] = LOW;
          if (dead == 0)
            conducting[p] = LOW;
          else
            turn_on_edge[p] = clock_edge + dead;
        end
    endfunction

    // gate register load of one decision
    function void load(input longint clock_edge, input bit run, input int state, input int dead);
      dead_edges = dead;
      load_edge = clock_edge;
      first_change = NEVER;
      load_changes = 0;
      for (int p = 0; p < 3; p++) begin
        int side;
        side = state[p] ? HIGH : LOW;
        if (!run || tripped) begin
          conducting[p] = OFF;
          turn_on_edge[p] = NEVER;
        end
        else if (turn_on_edge[p] != NEVER) begin
          turn_on_side[p] = side;
        end
        else if (conducting[p] != side) begin
          if (conducting[p] != OFF)
            load_changes = 1;
          conducting[p] = OFF;
          if (dead == 0) begin
            conducting[p] = side;
          end
          else begin
            turn_on_edge[p] = clock_edge + dead;
            turn_on_side[p] = side;
          end
        end
      end
    endfunction

    // outputs may fall early up to this edge (an axis that stops running)
    function void soften(input longint until_edge);
      if (until_edge > loose_until)
        loose_until = until_edge;
    endfunction

    // trip sampled at an edge: gates low no later than the fourth edge after it
    function void trip(input longint clock_edge);
      if (!tripped) begin
        tripped = 1;
        trip_edge = clock_edge + 4;
        soften(clock_edge + 4);
      end
    endfunction

    function void clear_trip();
      tripped = 0;
      trip_edge = NEVER;
    endfunction

    function void advance(input longint clock_edge);
      for (int p = 0; p < 3; p++)
        if (turn_on_edge[p] == clock_edge) begin
          conducting[p] = turn_on_side[p];
          turn_on_edge[p] = NEVER;
        end
      if (tripped && clock_edge >= trip_edge)
        for (int p = 0; p < 3; p++) begin
          conducting[p] = OFF;
          turn_on_edge[p] = NEVER;
        end
    endfunction

    // next edge after this one at which the expected outputs can change
    function longint next_event(input longint clock_edge);
      longint next;
      next = 64'sh7FFF_FFFF_FFFF;
      for (int p = 0; p < 3; p++)
        if (turn_on_edge[p] > clock_edge && turn_on_edge[p] < next)
          next = turn_on_edge[p];
      if (tripped && trip_edge > clock_edge && trip_edge < next)
        next = trip_edge;
      if (loose_until > clock_edge && loose_until < next)
        next = loose_until;
      return next;
    endfunction

    // the state the pins show, -1 while a phase is off
    function int decode(input bit [2:0] high, input bit [2:0] low);
      int state;
      state = 0;
      for (int p = 0; p < 3; p++) begin
        if (high[p] == low[p])
          return -1;
        state |= int'(high[p]) << p;
      end
      return state;
    endfunction

    // pins after an edge; even is 1 when the edge may change an output
    function void check(input longint clock_edge, input bit even, input bit [2:0] high, input bit [2:0] low);
      bit [5:0] now;
      bit [5:0] previous;
      bit [5:0] expected;
      bit loose;

      now = {low, high};
      previous = {last_low, last_high};
      for (int p = 0; p < 3; p++) begin
        expected[p] = conducting[p] == HIGH;
        expected[p + 3] = conducting[p] == LOW;
      end
      loose = clock_edge < loose_until;

      for (int p = 0; p < 3; p++)
        if (high[p] && low[p])
          report($sformatf("phase %0d has both gates high, load %0d", p, clock_edge - load_edge));

      for (int i = 0; i < 6; i++) begin
        if (now[i] != previous[i]) begin
          if (changed_edge[i] == clock_edge - 1)
            report($sformatf("gate %s%0d changed in consecutive cycles, load %0d", (i < 3) ? "h" : "l", i % 3, clock_edge - load_edge));
          if (!even)
            report($sformatf("gate %s%0d changed at an odd cycle, load %0d", (i < 3) ? "h" : "l", i % 3, clock_edge - load_edge));
          if (now[i] && dead_edges > 0 && clock_edge - fell_edge[(i + 3) % 6] < dead_edges)
            report($sformatf("gate %s%0d rose %0d edges after its complement fell, dead time %0d", (i < 3) ? "h" : "l",
                             i % 3, clock_edge - fell_edge[(i + 3) % 6], dead_edges));
          if (!now[i])
            fell_edge[i] = clock_edge;
          changed_edge[i] = clock_edge;
          if (!loose && !tripped && first_change == NEVER && clock_edge >= load_edge)
            first_change = clock_edge;
        end
        if (now[i] != expected[i] && !(loose && !now[i]))
          report($sformatf("gate %s%0d is %0d at load %s %0d, %0d expected (dead time %0d)", (i < 3) ? "h" : "l", i % 3,
                           now[i], (clock_edge >= load_edge) ? "+" : "-", (clock_edge >= load_edge) ?
                           clock_edge - load_edge : load_edge - clock_edge, expected[i], dead_edges));
      end

      // follow the pins after a mismatch so that one fault is reported once
      if (now != expected && !loose)
        for (int p = 0; p < 3; p++)
          conducting[p] = high[p] ? HIGH : (low[p] ? LOW : OFF);
      last_high = high;
      last_low = low;
    endfunction
  endclass

endpackage
