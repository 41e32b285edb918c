bind srch_energy energy_context u_context (
  .clk,
  .rst_n,
  .valid   ({stage[2].valid, stage[1].valid, stage[0].valid}),
  .first   ({stage[2].first, stage[1].first, stage[0].first}),
  .system  ({stage[2].system, stage[1].system, stage[0].system}),
  .enable  (context_enable),
  .write   (context_write),
  .loading ({u_context_do.u_capture.read_pending, u_context_1x.u_capture.read_pending})
);
