# flow rules
