# Own power of the release 1.3 top on the bench's APB run, which of the bench's runs opens the
# gates that the workload leaves mostly closed the most often (9.5% of their edges against 6.7%).
# A measurement beside the own-power goal, which binds on the workload: run with --only power,
# never as a sign-off of its own.
include = ["signoff/atu_top_rel13.toml"]
name = "atu_top_rel13_apb"

[power]
workload = "test=apb"
