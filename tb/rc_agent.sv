module rc_agent
  import sf_pkg::*;
  import sf_random_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             req_valid,
  input  logic             req_ready,
  output logic [REQ_W-1:0] req_data,
  input  logic             cpl_valid,
  input  logic [31:0]      cpl_data,
  output logic             cpl_credit
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [REQ_W-1:0] queue[$];
  sf_random rng;
  sf_random credit_rng;

  // knobs
  int idle_percent = 0;
  int credit_percent = 100;
  bit credit_hold = 1'b0;
  int credit_grant = 0;
  int initial_credits = 15;
  bit reset_offer = 1'b0;

  int credits_owed;
  int sent;
  int grant_delay = 2;
  int since_reset;

  initial begin
    rng = new(32'(PORT) + 101);
    credit_rng = new(32'(PORT) + 201);
  end

  function void seed(int unsigned value);
    rng = new(value * 7 + 32'(PORT) + 101);
    credit_rng = new(value * 7 + 32'(PORT) + 201);
  endfunction

  function void push(logic [REQ_W-1:0] data);
    queue.push_back(data);
  endfunction

  function int pending();
    return queue.size() + (req_valid === 1'b1 ? 1 : 0);
  endfunction

  // request driver, in reset together with the filter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // a neighbour that is not reset with the filter keeps offering its next request
      if (!reset_offer) begin
        req_valid <= 1'b0;
        req_data <= '0;
        queue.delete();
      end else if (!req_valid && queue.size() > 0) begin
        req_data <= queue.pop_front();
        req_valid <= 1'b1;
      end
    end else begin
      if (req_valid && req_ready) sent++;
      if (!req_valid || req_ready) begin
        if (queue.size() > 0 && !rng.chance(32'(idle_percent))) begin
          req_data <= queue.pop_front();
          req_valid <= 1'b1;
        end else begin
          req_valid <= 1'b0;
        end
      end
    end
  end

  // completion credits: the initial grant as pulses from the third edge after reset, then one back for each completion
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_credit <= 1'b0;
      credits_owed = initial_credits;
      since_reset = 0;
    end else begin
      since_reset++;
      if (cpl_valid === 1'b1) credits_owed++;
      // credit_grant lets that many credits through a credit_hold
      if (credits_owed > 0 && (!credit_hold || credit_grant > 0) && since_reset > grant_delay &&
          credit_rng.chance(32'(credit_percent))) begin
        cpl_credit <= 1'b1;
        credits_owed--;
        if (credit_hold) credit_grant--;
      end else begin
        cpl_credit <= 1'b0;
      end
    end
  end

endmodule
