# report.json of a sign-off run whose figures lost the macro power
/^ *"macro_power_mw": [-0-9.e+]*,\?$/d
