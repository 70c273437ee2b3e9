// Chunk phases, load handshake and the configuration copy.
// The phase runs load, tail, render, drain and back to load.  The load port
// counts beats, and the first accepted beat of a chunk takes the register
// values into the core copy when they are committed.
module vre_chunk_control (
    input  logic             clk,
    input  logic             rst,
    input  logic             core_active,
    input  logic             scan_en,

    input  logic             load_valid,
    output logic             load_ready,
    output logic             load_accept,
    output logic [10:0]      beat_number,

    input  logic             setup_last_accept,
    input  logic             result_last_accept,
    output logic             render_next,
    output logic [1:0]       phase,

    input  logic             committed,
    input  logic [2:0][11:0] register_step,
    input  logic [2:0][19:0] register_recip,
    output logic             copy_valid,
    output logic [2:0][11:0] step,
    output logic [2:0][19:0] recip
);

    localparam logic [1:0] LOAD = 2'd0;
    localparam logic [1:0] TAIL = 2'd1;
    localparam logic [1:0] RENDER = 2'd2;
    localparam logic [1:0] DRAIN = 2'd3;

    // Render starts this many cycles after the last beat's cycle
    localparam int TAIL_LENGTH = 24;

    logic load_ready_register;
    logic last_beat_accept;
    logic at_last_beat;
    logic [4:0] tail_count;
    logic [1:0] phase_next;
    logic [1:0] phase_if_idle;
    logic [1:0] phase_if_valid;
    logic tail_done;
    logic ready_if_idle;
    logic ready_if_valid;
    logic copy_armed;
    logic copy_load;
    logic beat_load;
    logic beat_clk;
    logic tail_load;
    logic tail_clk;
    logic copy_clk;

    // The port is closed at once by the synchronizer, ahead of the
    // registered reset that the logic behind it uses
    assign load_ready = load_ready_register & core_active;
    assign load_accept = load_valid & load_ready;
    assign last_beat_accept = load_accept & at_last_beat;

    // Phase
    // Each next state is formed twice from registers, for load_valid low
    // and high, and load_valid only selects.  The port's input delay leaves
    // no room for the phase logic behind it.
    function automatic logic [1:0] next_phase(
        input logic [1:0] current,
        input logic       tail_end,
        input logic       setup_last,
        input logic       result_last,
        input logic       last_beat
    );
        next_phase = current;
        case (current)
            LOAD: begin
                if (last_beat) begin
                    next_phase = TAIL;
                end
            end
            TAIL: begin
                if (tail_end) begin
                    next_phase = RENDER;
                end
            end
            RENDER: begin
                if (setup_last) begin
                    next_phase = DRAIN;
                end
            end
            default: begin
                if (result_last) begin
                    next_phase = LOAD;
                end
            end
        endcase
    endfunction

    assign tail_done = tail_count == 5'(TAIL_LENGTH - 1);
    assign phase_if_idle = next_phase(phase, tail_done, setup_last_accept, result_last_accept, 1'b0);
    assign phase_if_valid = next_phase(phase, tail_done, setup_last_accept, result_last_accept, load_ready & at_last_beat);
    assign phase_next = load_valid ? phase_if_valid : phase_if_idle;
    // A first beat accepted with the flag already clear still gives the
    // block its copy, so the port stays open for the rest of the chunk.
    assign ready_if_idle = phase_if_idle == LOAD & (copy_valid | committed);
    assign ready_if_valid = phase_if_valid == LOAD & (copy_valid | committed | load_ready & beat_number == 11'd0);

    // A beat never moves the phase into or out of RENDER
    assign render_next = phase_if_idle == RENDER;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase <= LOAD;
            load_ready_register <= 1'b0;
        end else begin
            phase <= phase_next;
            load_ready_register <= load_valid ? ready_if_valid : ready_if_idle;
        end
    end

    // Beat counter
    assign beat_load = rst | load_accept;

    vre_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    // at_last_beat is kept in a register, so load_valid passes only a few
    // gates on its way to the phase and load_ready
    always_ff @(posedge beat_clk) begin
        beat_number <= rst ? 11'd0 : beat_number + 11'd1;
        at_last_beat <= ~rst & beat_number == 11'd2046;
    end

    // Tail counter, the last beat's cycle counts as the first of the tail
    assign tail_load = last_beat_accept | phase == TAIL;

    vre_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
        tail_count <= last_beat_accept ? 5'd1 : tail_count + 5'd1;
    end

    // Configuration copy.  The copy follows the registers in every cycle of
    // the load phase before the first beat in which they are committed.
    // Without a copy, load_ready rises only after such a cycle, so a chunk
    // always renders along the last committed set even when a write or an
    // AXI4-Lite reset clears the flag while load_ready is still high.
    // load_valid reaches only copy_valid and no clock gate: a gate's enable
    // is checked well ahead of the clock that the port budget counts from.
    // Nothing reads the copy in the load phase.
    assign copy_armed = phase == LOAD & beat_number == 11'd0 & committed;
    assign copy_load = load_accept & beat_number == 11'd0;

    always_ff @(posedge clk) begin
        if (rst) begin
            copy_valid <= 1'b0;
        end else if (copy_load) begin
            copy_valid <= 1'b1;
        end
    end

    vre_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (copy_armed),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        step <= register_step;
        recip <= register_recip;
    end

endmodule
