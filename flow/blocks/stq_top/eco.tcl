# Top level eco settings: filled in once the bank's views exist
