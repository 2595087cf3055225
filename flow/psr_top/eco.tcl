# Top ECO settings

# Hold the lane inputs to their budgets again on the extracted wires, in place of the limits
# that the stage set on estimates.
constrain_lane_input_budgets
