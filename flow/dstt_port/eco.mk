# Functional ECO of the routed partition: settings

# Slack to reach after routing, in ps, on every end that fails it
export ECO_SETUP_MARGIN ?= 0
export ECO_HOLD_MARGIN ?= 0
