name,figure,value
tohp,excepted_endpoints,16436
tohp,exceptions,17
tohp,hold_slack_ns,-1.70875
tohp,max_delays_ns,8
tohp,period_ns,8.333
tohp,power_mw,75.4736
tohp,setup_slack_ns,-6.3819
tohp,timed_endpoints,73561
