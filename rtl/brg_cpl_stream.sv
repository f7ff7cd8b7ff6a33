// Completion data framing in the update stage: line positions and word pushes for the ring writer.
module brg_cpl_stream (
  input  logic       clk,
  input  logic       rst,

  // Beat in the update stage
  input  logic       beat_any,
  input  logic [7:0] beat_dw,           // completion data DWs
  input  logic [1:0] beat_start,        // completion header in slot k
  input  logic [1:0] beat_end,          // completion ends in slot k
  input  logic [3:0] start_pos0,        // line DW of the first data DW of the completion in slot k
  input  logic [3:0] start_pos1,
  input  logic [6:0] start_tag0,
  input  logic [6:0] start_tag1,
  input  logic [1:0] start_accept,      // its data goes to the ring (late in the cycle)

  // Completion that runs on into the next beat
  output logic       stream_open,
  output logic [6:0] stream_tag,
  output logic       stream_accept,     // its data goes to the ring

  // Controls for the ring writer, one cycle later
  output logic       ctl_main_active,   // the completion owning slot 0 has DWs or ends here
  output logic       ctl_main_new,      // it starts in this beat
  output logic [6:0] ctl_main_tag,
  output logic       ctl_main_accept,   // its data goes to the ring
  output logic [2:0] ctl_rotate,        // beat DW b goes to line DW (b + rotate) mod 8 of a half line
  output logic [3:0] ctl_main_push,     // macro k takes a word of that completion
  output logic [3:0] ctl_main_wrap,     // and the word lies in the next line
  output logic [1:0] ctl_carry_macro,   // macro whose word starts with the carried DWs
  output logic [1:0] ctl_carry_dws,     // carried DWs in that word
  output logic [3:0] ctl_carry_keep,    // carry DWs kept for the next beat
  output logic       ctl_carry_high,    // the next carry comes from the upper half line
  output logic       ctl_end_wrap,      // the completion continues in the next line
  output logic       ctl_late_start,    // a completion starts in slot 1
  output logic [6:0] ctl_late_tag,
  output logic       ctl_late_accept,
  output logic [3:0] ctl_late_push,     // macro k takes its word (DW 7)
  output logic       ctl_late_wrap      // and it continues in the next line
);

  logic [3:0] stream_pos;               // next line DW

  // MAIN COMPLETION
  logic       main_new;
  logic       main_active;
  logic [7:0] main_dw;
  logic [3:0] main_count;
  logic [3:0] main_pos;
  logic [2:0] main_first;
  logic       main_end;
  logic [4:0] main_stop;
  logic       main_accept;
  logic [3:0] main_push_shape;

  assign main_new = beat_start[0];
  assign main_active = main_new || stream_open;
  assign main_dw = beat_dw & ~{beat_start[1], 7'd0};
  assign main_pos = main_new ? start_pos0 : stream_pos;
  assign main_first = main_new ? 3'd3 : 3'd0;
  assign main_end = beat_end[0] || (beat_end[1] && !beat_start[1]);
  assign main_stop = {1'b0, main_pos} + {1'b0, main_count};
  assign main_accept = main_new ? start_accept[0] : stream_accept;

  always_comb begin
    main_count = '0;
    for (int j = 0; j < 8; j++) begin
      main_count = main_count + {3'd0, main_dw[j]};
    end
  end

  // A word goes out once its last DW is in, or at the end of the completion.
  logic [3:0] main_wrap;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] step;
      logic [2:0] word;
      logic       covered;
      logic       complete;
      step = 2'(k) - main_pos[3:2];
      word = {1'b0, main_pos[3:2]} + {1'b0, step};
      covered = ({word, 2'b00} < main_stop);
      complete = ({word, 2'b00} + 5'd4 <= main_stop);
      main_push_shape[k] = main_active && (main_count != 4'd0) && covered && (complete || main_end);
      main_wrap[k] = word[2];
    end
  end

  // LATE COMPLETION IN SLOT 1
  logic [3:0] late_push_shape;
  logic       late_data;

  assign late_data = beat_start[1] && beat_dw[7];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      late_push_shape[k] = late_data && (beat_end[1] || start_pos1[1:0] == 2'd3)
                           && (start_pos1[3:2] == 2'(k));
    end
  end

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_open <= 1'b0;
    end else if (beat_start[1]) begin
      stream_open <= !beat_end[1];
    end else if (main_active && beat_any) begin
      stream_open <= !main_end;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start[1]) begin
      stream_tag <= start_tag1;
      stream_accept <= start_accept[1];
      stream_pos <= start_pos1 + 4'd1;
    end else if (main_active && beat_any) begin
      if (main_new) begin
        stream_tag <= start_tag0;
      end
      stream_accept <= main_accept;
      stream_pos <= main_stop[3:0];
    end
  end

  // CONTROLS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_main_active <= 1'b0;
      ctl_main_new <= 1'b0;
      ctl_main_accept <= 1'b0;
      ctl_main_push <= '0;
      ctl_late_start <= 1'b0;
      ctl_late_accept <= 1'b0;
      ctl_late_push <= '0;
    end else begin
      ctl_main_active <= main_active && beat_any;
      ctl_main_new <= main_new;
      ctl_main_accept <= main_active && main_accept;
      ctl_main_push <= main_push_shape & {4{main_accept}};
      ctl_late_start <= beat_start[1];
      ctl_late_accept <= start_accept[1];
      ctl_late_push <= late_push_shape & {4{start_accept[1]}};
    end
  end

  always_ff @(posedge clk) begin
    ctl_main_tag <= main_new ? start_tag0 : stream_tag;
    ctl_rotate <= main_pos[2:0] - main_first;
    ctl_main_wrap <= main_wrap;
    ctl_carry_macro <= main_pos[3:2];
    ctl_carry_dws <= main_pos[1:0];
    for (int j = 0; j < 4; j++) begin
      ctl_carry_keep[j] <= (main_stop[4:2] == {1'b0, main_pos[3:2]}) && (2'(j) < main_pos[1:0]);
    end
    ctl_carry_high <= main_stop[2];
    ctl_end_wrap <= main_stop[4];
    ctl_late_tag <= start_tag1;
    ctl_late_wrap <= (start_pos1 == 4'd15);
  end

  // CHECKS
  late_start_after_main: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    beat_start[1] |-> !(main_active && !main_end));

  data_has_completion: assert property (
    @(posedge clk) disable iff (rst !== 1'b0)
    (main_dw != 8'd0) |-> main_active);

endmodule
