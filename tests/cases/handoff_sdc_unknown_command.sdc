# A port budget set through the sign-off tool's procedure, which a resolved SDC must not call
set core_outside [at_mean_arrival clk_core]
