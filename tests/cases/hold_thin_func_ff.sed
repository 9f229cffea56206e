s/^\(  "hold_slack_func_FF_ns": \)[-0-9.e]*,$/\10.0031,/
