# Report timing as the sign-off timer reads it

# Take off the layout's aim, whose crosstalk allowance hastens early edges
# that the sign-off timer does not
set_signoff_aim -off
