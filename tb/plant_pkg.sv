package plant_pkg;

  localparam real SQRT3 = 1.7320508075688772;

  // leg states
  localparam int LEG_OFF = 0;
  localparam int LEG_HIGH = 1;
  localparam int LEG_LOW = 2;

  // surface PMSM in the stationary frame, fed by a two-level inverter with diodes
  class motor_plant;
    real resistance;
    real inductance;
    real flux;
    real speed;
    real bus_voltage;
    real angle_start;
    real current_alpha;
    real current_beta;
    real elapsed;

    function new(input real resistance, input real inductance, input real flux, input real speed,
                 input real bus_voltage, input real angle_start);
      this.resistance = resistance;
      this.inductance = inductance;
      this.flux = flux;
      this.speed = speed;
      this.bus_voltage = bus_voltage;
      this.angle_start = angle_start;
      current_alpha = 0.0;
      current_beta = 0.0;
      elapsed = 0.0;
    endfunction

    function real angle_at(input real seconds);
      return angle_start + speed * seconds;
    endfunction

    function real phase_current(input int phase);
      case (phase)
        0: return current_alpha;
        1: return -0.5 * current_alpha + 0.5 * SQRT3 * current_beta;
        default: return -0.5 * current_alpha - 0.5 * SQRT3 * current_beta;
      endcase
    endfunction

    function void rotor_current(input real seconds, output real d, output real q);
      real theta;
      theta = angle_at(seconds);
      d = $cos(theta) * current_alpha + $sin(theta) * current_beta;
      q = $cos(theta) * current_beta - $sin(theta) * current_alpha;
    endfunction

    // one interval of dt seconds from start with the legs held
    function void step(input real start, input real dt, input int leg[3]);
      real voltage[3];
      real neutral;
      real v_alpha;
      real v_beta;
      real theta;
      real emf_alpha;
      real emf_beta;
      bit open;

      // an open inverter lets the current decay through the diodes and then blocks
      open = leg[0] == LEG_OFF && leg[1] == LEG_OFF && leg[2] == LEG_OFF;
      if (open && current_alpha * current_alpha + current_beta * current_beta < 1.0e-3) begin
        current_alpha = 0.0;
        current_beta = 0.0;
        elapsed = start + dt;
        return;
      end

      // a leg with both switches off conducts through the diode that its current selects
      for (int p = 0; p < 3; p++) begin
        case (leg[p])
          LEG_HIGH: voltage[p] = bus_voltage;
          LEG_LOW: voltage[p] = 0.0;
          default: voltage[p] = (phase_current(p) > 0.0) ? 0.0 : bus_voltage;
        endcase
      end
      neutral = (voltage[0] + voltage[1] + voltage[2]) / 3.0;
      v_alpha = voltage[0] - neutral;
      v_beta = (voltage[1] - voltage[2]) / SQRT3;

      theta = angle_at(start + 0.5 * dt);
      emf_alpha = -speed * flux * $sin(theta);
      emf_beta = speed * flux * $cos(theta);
      current_alpha += dt * (v_alpha - resistance * current_alpha - emf_alpha) / inductance;
      current_beta += dt * (v_beta - resistance * current_beta - emf_beta) / inductance;
      elapsed = start + dt;
    endfunction
  endclass

  // second-order sigma-delta modulator with a one-bit quantizer, input -1..1
  class sigma_delta;
    real first;
    real second;
    bit out;

    function new();
      first = 0.0;
      second = 0.0;
      out = 0;
    endfunction

    function bit next(input real x);
      real feedback;
      feedback = out ? 1.0 : -1.0;
      first = first + 0.5 * (x - feedback);
      second = second + 0.5 * (first - feedback);
      out = second >= 0.0;
      return out;
    endfunction
  endclass

endpackage
