# Drops the pin group of the pin named by -v pin=NAME from a Liberty view
$0 ~ "pin\\(\"?" pin "\"?\\) *\\{" && !skipping { skipping = 1; depth = 0 }
skipping {
  depth += gsub(/\{/, "{") - gsub(/\}/, "}")
  if (depth <= 0) { skipping = 0 }
  next
}
{ print }
