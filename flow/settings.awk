# Settings of a config.mk, one per line, with continued lines joined
/^[[:space:]]*(#|$)/ { next }
{ line = line $0 }
/\\$/ { sub(/\\$/, "", line); next }
{ print line; line = "" }
