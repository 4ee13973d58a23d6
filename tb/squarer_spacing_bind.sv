// Normalize unit spacing checker binding

// Only scripts/squarer_spacing.py compiles this file, because the sign-off bench may not bind into the design.
bind normalize_unit squarer_spacing_checker u_spacing_checker (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .prod_valid (prod_valid),
  .prod_first (prod_first),
  .prod_last  (prod_last)
);
