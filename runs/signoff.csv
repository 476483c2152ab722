name,figure,value
dragonet,hold_slack_ns,-0.045263
dragonet,period_ns,7.407
dragonet,setup_slack_ns,0.761188
