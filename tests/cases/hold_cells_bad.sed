# Bad layout: the component section taken out
/^COMPONENTS/,/^END COMPONENTS/d
