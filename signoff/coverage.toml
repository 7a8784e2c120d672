# Coverage exclusions of the bench
[[coverage.exclude]]
module = "pdec_sched"
text = ["default:"]
reason = "the walker state is reset to WALK_IDLE and only ever takes the six WALK codes, so codes 6 and 7 never occur and the default arm of its case cannot be entered"
