// Command path with the stripe lock manager, for out-of-context timing of the two together
module cmd_lock_ooc
  import hba_pkg::*;
(
  input  logic         cmd_clk,
  input  logic         rst,
  input  logic         board_rst,

  input  logic         host_cmd_in_valid,
  output logic         host_cmd_in_ready,
  input  frame_word_t  host_cmd_in,
  output logic         host_regrsp_out_valid,
  input  logic         host_regrsp_out_ready,
  output frame_word_t  host_regrsp_out,

  input  logic         drive_cpl_in_valid,
  output logic         drive_cpl_in_ready,
  input  frame_word_t  drive_cpl_in,
  output logic         drive_desc_out_valid,
  input  logic         drive_desc_out_ready,
  output frame_word_t  drive_desc_out,
  input  logic         drive_desc_sent,

  output logic         job_valid,
  input  logic         job_ready,
  output dp_job_t      job,
  input  logic         event_valid,
  output logic         event_ready,
  input  dp_event_t    event_data,

  input  logic         host_link_up,
  input  epoch_t       host_epoch,
  input  logic         host_link_loss,
  input  logic         drive_link_up,
  input  epoch_t       drive_epoch,
  input  logic         drive_link_loss,
  input  logic         drive_bridge_held,
  output logic         epoch_advance_req,
  output logic         drive_advance_req,

  output logic         ext_req_valid,
  input  logic         ext_req_ready,
  output reg_req_t     ext_req,
  input  logic         ext_rsp_valid,
  input  reg_rsp_t     ext_rsp,

  output logic         err_valid,
  input  logic         err_ready,
  output err_event_t   err,

  output logic         lock_error_valid,
  output op_t          lock_error_op,
  output logic         lock_error_release,
  output logic [6:0]   lock_held,
  output logic [6:0]   lock_waiters,
  output logic [63:0]  lock_mask
);
  logic      lock_req_valid, lock_req_ready, lock_grant_valid;
  lock_req_t lock_req;
  op_t       lock_grant_op;

  cmd_path u_cmd (
    .cmd_clk              (cmd_clk),
    .rst                  (rst),
    .board_rst            (board_rst),
    .host_cmd_in_valid    (host_cmd_in_valid),
    .host_cmd_in_ready    (host_cmd_in_ready),
    .host_cmd_in          (host_cmd_in),
    .host_regrsp_out_valid(host_regrsp_out_valid),
    .host_regrsp_out_ready(host_regrsp_out_ready),
    .host_regrsp_out      (host_regrsp_out),
    .drive_cpl_in_valid   (drive_cpl_in_valid),
    .drive_cpl_in_ready   (drive_cpl_in_ready),
    .drive_cpl_in         (drive_cpl_in),
    .drive_desc_out_valid (drive_desc_out_valid),
    .drive_desc_out_ready (drive_desc_out_ready),
    .drive_desc_out       (drive_desc_out),
    .drive_desc_sent      (drive_desc_sent),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job                  (job),
    .event_valid          (event_valid),
    .event_ready          (event_ready),
    .event_data           (event_data),
    .lock_req_valid       (lock_req_valid),
    .lock_req_ready       (lock_req_ready),
    .lock_req             (lock_req),
    .lock_grant_valid     (lock_grant_valid),
    .lock_grant_op        (lock_grant_op),
    .host_link_up         (host_link_up),
    .host_epoch           (host_epoch),
    .host_link_loss       (host_link_loss),
    .drive_link_up        (drive_link_up),
    .drive_epoch          (drive_epoch),
    .drive_link_loss      (drive_link_loss),
    .drive_bridge_held    (drive_bridge_held),
    .epoch_advance_req    (epoch_advance_req),
    .drive_advance_req    (drive_advance_req),
    .ext_req_valid        (ext_req_valid),
    .ext_req_ready        (ext_req_ready),
    .ext_req              (ext_req),
    .ext_rsp_valid        (ext_rsp_valid),
    .ext_rsp              (ext_rsp),
    .err_valid            (err_valid),
    .err_ready            (err_ready),
    .err                  (err)
  );

  lock_mgr u_lock (
    .clk          (cmd_clk),
    .rst          (rst),
    .req_valid    (lock_req_valid),
    .req_ready    (lock_req_ready),
    .req          (lock_req),
    .grant_valid  (lock_grant_valid),
    .grant_op     (lock_grant_op),
    .error_valid  (lock_error_valid),
    .error_op     (lock_error_op),
    .error_release(lock_error_release),
    .held_count   (lock_held),
    .waiter_count (lock_waiters),
    .held_mask    (lock_mask)
  );
endmodule
