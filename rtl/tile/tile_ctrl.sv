// Job handshake and phase sequence of the tile.
module tile_ctrl
  import pdec_tile_pkg::*;
#(
  parameter int D = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // JOB PORT
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [6:0]           job_patch,
  input  logic [7:0]           job_round,
  input  logic [2:0]           job_held,
  input  logic [1:0]           job_slot,
  output logic                 job_done,
  output logic                 stat_valid,

  // JOB FIELDS
  output logic [6:0]           patch,
  output logic [7:0]           newest_round,
  output logic [2:0]           held,
  output logic [1:0]           slot,

  // PHASES
  output logic                 clear,          // first clock of a job
  output logic                 loading,
  output logic                 flooding,
  output logic                 peeling,
  output logic                 peel_first,
  output logic                 local_rules,
  output logic                 committing,
  output logic                 writing,
  output logic [4:0]           step,
  output logic                 write_issue,    // the SRAM request register takes a write
  output logic [$clog2(D)-1:0] write_layer,

  // PROGRESS
  input  logic                 result_room,
  input  logic                 flood_changed,  // newest layer alone
  input  logic                 peel_finished,  // every newest-layer cell done after this clock
  output logic                 flood_timeout,
  output logic                 peel_unfinished
);

  localparam int LOAD_LAST = D + 2;   // reads, SRAM clock, port register and array
  localparam int WRITE_LAST = D - 2;  // layers 1 to D - 1

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    FLOOD,
    PEEL,
    LOCAL,
    COMMIT,
    WRITE
  } phase_t;

  phase_t     phase;
  phase_t     phase_next;
  logic [4:0] step_next;
  logic       accept;
  logic       last_write_next;

  assign accept = job_valid & job_ready;

  // PHASE SEQUENCE
  // The flood sees the movement of step k in step k + 1, which is then the last if nothing moved.
  // The peel ends with the clock after whose three levels every cell is done.
  always_comb begin
    phase_next = phase;
    step_next = step + 5'd1;
    case (phase)
      IDLE: begin
        step_next = '0;
        if (accept)
          phase_next = LOAD;
      end
      LOAD:
        if (step == 5'(LOAD_LAST)) begin
          phase_next = FLOOD;
          step_next = '0;
        end
      FLOOD:
        if (step == 5'(FLOOD_STEPS - 1) || (step != '0 && !flood_changed)) begin
          phase_next = PEEL;
          step_next = '0;
        end
      PEEL:
        if (step == 5'(PEEL_CLOCKS - 1) || peel_finished) begin
          phase_next = LOCAL;
          step_next = '0;
        end
      LOCAL: begin
        phase_next = COMMIT;
        step_next = '0;
      end
      COMMIT: begin
        phase_next = WRITE;
        step_next = '0;
      end
      WRITE:
        if (step == 5'(WRITE_LAST)) begin
          phase_next = accept ? LOAD : IDLE;
          step_next = '0;
        end
      default: begin
        phase_next = IDLE;
        step_next = '0;
      end
    endcase
  end

  assign last_write_next = phase_next == WRITE && step_next == 5'(WRITE_LAST);

  // The strobes into the array come straight from flops, because each drives every cell.
  always_ff @(posedge clk)
    if (!rst_n) begin
      phase <= IDLE;
      step <= '0;
      job_ready <= 1'b0;
      job_done <= 1'b0;
      clear <= 1'b0;
      flooding <= 1'b0;
      peeling <= 1'b0;
      peel_first <= 1'b0;
      local_rules <= 1'b0;
    end else begin
      phase <= phase_next;
      step <= step_next;
      job_ready <= result_room & ~accept & (phase_next == IDLE || last_write_next);
      job_done <= last_write_next;
      clear <= phase_next == LOAD && step_next == '0;
      flooding <= phase_next == FLOOD;
      peeling <= phase_next == PEEL;
      peel_first <= phase_next == PEEL && step_next == '0;
      local_rules <= phase_next == LOCAL;
    end

  assign stat_valid = job_done;

  // JOB FIELDS
  always_ff @(posedge clk)
    if (accept) begin
      patch <= job_patch;
      newest_round <= job_round;
      held <= job_held;
      slot <= job_slot;
    end

  // PHASE DECODE
  assign loading = phase == LOAD;
  assign committing = phase == COMMIT;
  assign writing = phase == WRITE;

  // Layer 1 goes out from the commit clock, layer k from write step k - 2.
  assign write_issue = committing || (writing && step < 5'(WRITE_LAST));
  assign write_layer = committing ? $clog2(D)'(1) : $clog2(D)'(step + 5'd2);

  // STATUS
  // The movement flags still hold the last flood step in the first peel clock.
  always_ff @(posedge clk)
    if (peel_first)
      flood_timeout <= flood_changed;

  always_ff @(posedge clk)
    if (peeling)
      peel_unfinished <= ~peel_finished;

endmodule
