name,figure,value
plrx,hold_slack_ns,0.003135
plrx,period_ns,8.333
plrx,setup_slack_ns,0.600132
