bind srch_sched_dispatch dispatch_round u_round (
  .clk,
  .rst_n,
  .after_table  (admit >= A_CHECK && admit <= A_DROP),
  .idle_or_hold (admit == A_IDLE || admit == A_HOLD),
  .adm_system,
  .adm_nn,
  .task_active,
  .x_round,
  .x_nn,
  .desc_valid,
  .pass_system,
  .pass_last
);
